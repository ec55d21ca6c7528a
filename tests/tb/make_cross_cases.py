#!/usr/bin/env python3
"""Cross-term cases of the top-level testbench

Writes tests/cases/short_cross (BASIS_SELECT 0x39) and the same link data
under three other selections (short_cross_c6, short_cross_im5 and
short_cross_f0), each also at the low peak threshold
(short_cross_threshold16 and so on), all at the map shift of short_cross.
Run from the repository root:
    python3 tests/tb/make_cross_cases.py
With --check it writes nothing and stops when a committed case differs from
what the model gives now.
"""

import argparse
import dataclasses
import json
import pathlib
import shutil
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests/tb"))

import make_cases  # noqa: E402
import write_vectors  # noqa: E402
from pim import correlator, link, peak, pipeline, scene  # noqa: E402

# 0x39: branch 0 with partner 3 (bit 4 set) and branch 3 with partner 0 (bit 7 clear), the wrap both ways,
# IM5 on branches 1 and 2, and bit 5 set for branch 1, where it must have no effect.
# 0xC6: branch 1 with partner 2 and branch 2 with partner 1, IM5 on 0 and 3, bit 7 set for the IM5 branch 3.
# 0x00 is every branch on IM5, 0xF0 the same with every partner bit set.
SELECTIONS = {"short_cross": 0x39, "short_cross_c6": 0xC6, "short_cross_im5": 0x00, "short_cross_f0": 0xF0}

# The shifts differ between every pair of neighbours, so the partner shift field never equals the shift field.
# Sources: two cross terms of 0x39, two of 0xC6 and an IM5 of branch 1, one RX branch for each cross term.
CROSS = scene.Scene(
    sizes=correlator.SHORT, seed=204, carriers=write_vectors.WIDE_CARRIERS, tx_rms=6000, nco_offset_hz=-3e6,
    norm_shift=[1, 0, 1, 0], crest_db=8.0, basis_select=SELECTIONS["short_cross"],
    sources=[scene.Source(0, 3, 1, 9.37, 0.7, 30.0, partner=3),
             scene.Source(3, 3, 2, 15.62, -2.1, 30.0, partner=0),
             scene.Source(1, 3, 3, 12.21, 1.1, 30.0, partner=2),
             scene.Source(2, 3, 0, 6.84, 2.5, 30.0, partner=1),
             scene.Source(1, 5, 2, 4.46, -0.6, 30.0)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed cases, write nothing")
    args = parser.parse_args()
    committed = write_vectors.CASES
    if args.check:
        write_vectors.CASES = pathlib.Path(tempfile.mkdtemp(prefix="cross_cases_"))

    # Fix the map shift of short_cross for every selection, since the testbench changes only BASIS_SELECT
    reference = scene.build(CROSS)
    map_shift = pipeline.run(reference, maps=[]).map_shift
    failures = []
    for name, select in SELECTIONS.items():
        for threshold in (CROSS.peak_threshold, make_cases.LOW_THRESHOLD):
            folder_name = name if threshold == CROSS.peak_threshold else f"{name}_threshold{threshold}"
            settings = dataclasses.replace(CROSS, basis_select=select, map_shift=map_shift, peak_threshold=threshold)
            built, snapshot = write_vectors.write_case(folder_name, settings)
            folder = write_vectors.CASES / folder_name

            # The RX carries every source whatever the selection, so all cases share the link data
            if link.rx_link_lines(built.rx_i, built.rx_q) != link.rx_link_lines(reference.rx_i, reference.rx_q) or \
                    link.tx_link_lines(built.tx_i, built.tx_q) != link.tx_link_lines(reference.tx_i, reference.tx_q):
                sys.exit(f"make_cross_cases: the link data of {folder_name} differ from short_cross")
            if snapshot.saturated.any():
                sys.exit(f"make_cross_cases: {folder_name} saturates {int(snapshot.saturated.sum())} map words")
            record = json.loads((folder / "case.json").read_text())
            record["written_by"] = "python3 tests/tb/make_cross_cases.py"
            (folder / "case.json").write_text(json.dumps(record, indent=2) + "\n")
            cross_records = sum(1 for d in snapshot.detections if d.basis == peak.BASIS_CROSS)
            print(f"make_cross_cases: {folder_name}, BASIS_SELECT 0x{select:02X}, {len(snapshot.detections)} "
                  f"detections, {cross_records} of them cross terms")
            if args.check:
                wrong = [file.name for file in sorted(folder.iterdir())
                         if not (committed / folder_name / file.name).exists() or
                         (committed / folder_name / file.name).read_text() != file.read_text()]
                if wrong:
                    failures.append(f"{folder_name} ({', '.join(wrong)})")
    if args.check:
        shutil.rmtree(write_vectors.CASES)
    if failures:
        sys.exit("make_cross_cases: the model no longer rebuilds " + "; ".join(failures))


if __name__ == "__main__":
    main()
