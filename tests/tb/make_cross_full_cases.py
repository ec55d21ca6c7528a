#!/usr/bin/env python3
"""Full-size cross-term cases of the top-level testbench

Writes the link data of tests/cases/full_cross under two more settings, at
the map shift of full_cross: full_cross_threshold16 (BASIS_SELECT 0x4E) and
full_cross_c6_threshold16 (0xC6), both at the low peak threshold. The link
files are left out, since the testbench sends those of full_cross. Run from
the repository root:
    python3 tests/tb/make_cross_full_cases.py
With --check it writes nothing and stops when full_cross or a committed case
differs from what the model gives now.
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
from pim import link, peak  # noqa: E402

# 0xC6 keeps branch 1 with partner 2 and branch 2 with partner 1, and puts branch 3 back on IM5 with bit 7 set,
# so it differs from 0x4E in the maps of stream 7 alone
SELECTIONS = {"full_cross": 0x4E, "full_cross_c6": 0xC6}
LINK_FILES = ("tx_link.hex", "rx_link.hex")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed cases, write nothing")
    args = parser.parse_args()
    committed = write_vectors.CASES
    work = pathlib.Path(tempfile.mkdtemp(prefix="cross_full_cases_"))
    write_vectors.CASES = work
    failures = []

    # Rebuild full_cross itself, whose link data every case shares
    scenes = dict(write_vectors.full_cases())
    reference, reference_snapshot = write_vectors.write_case("full_cross", scenes["full_cross"])
    names = ["full_cross"]

    for name, select in SELECTIONS.items():
        folder_name = f"{name}_threshold{make_cases.LOW_THRESHOLD}"
        settings = dataclasses.replace(scenes["full_cross"], basis_select=select,
                                       map_shift=reference_snapshot.map_shift,
                                       peak_threshold=make_cases.LOW_THRESHOLD)
        built, snapshot = write_vectors.write_case(folder_name, settings)
        folder = work / folder_name

        # Check that the link data equal those of full_cross, then drop them
        if link.rx_link_lines(built.rx_i, built.rx_q) != link.rx_link_lines(reference.rx_i, reference.rx_q) or \
                link.tx_link_lines(built.tx_i, built.tx_q) != link.tx_link_lines(reference.tx_i, reference.tx_q):
            sys.exit(f"make_cross_full_cases: the link data of {folder_name} differ from full_cross")
        for file in LINK_FILES:
            (folder / file).unlink()
        if snapshot.saturated.any():
            sys.exit(f"make_cross_full_cases: {folder_name} saturates {int(snapshot.saturated.sum())} map words")
        if len(snapshot.detections) <= 60:
            sys.exit(f"make_cross_full_cases: {folder_name} has {len(snapshot.detections)} detections, "
                     "too few to fragment a report")
        record = json.loads((folder / "case.json").read_text())
        record["written_by"] = "python3 tests/tb/make_cross_full_cases.py"
        record["link_data"] = "tests/cases/full_cross"
        (folder / "case.json").write_text(json.dumps(record, indent=2) + "\n")
        by_basis = [sum(1 for d in snapshot.detections if d.basis == b)
                    for b in (peak.BASIS_IM3, peak.BASIS_IM5, peak.BASIS_CROSS)]
        print(f"make_cross_full_cases: {folder_name}, BASIS_SELECT 0x{select:02X}, {len(snapshot.detections)} "
              f"detections, {by_basis[0]} IM3, {by_basis[1]} IM5, {by_basis[2]} cross terms")
        names.append(folder_name)

    # Compare with the committed cases, or put the new ones in place
    for folder_name in names:
        folder = work / folder_name
        if args.check or folder_name == "full_cross":
            wrong = [file.name for file in sorted(folder.iterdir())
                     if not (committed / folder_name / file.name).exists() or
                     (committed / folder_name / file.name).read_text() != file.read_text()]
            if wrong:
                failures.append(f"{folder_name} ({', '.join(wrong)})")
        else:
            target = committed / folder_name
            if target.exists():
                shutil.rmtree(target)
            shutil.copytree(folder, target)
    shutil.rmtree(work)
    if failures:
        sys.exit("make_cross_full_cases: the model no longer rebuilds " + "; ".join(failures))
    print(f"make_cross_full_cases: {len(names)} cases {'checked' if args.check else 'written'}")


if __name__ == "__main__":
    main()
