#!/usr/bin/env python3
"""Case of the TX error flag scenarios

Writes tests/cases/short_tx_flag: every TX branch b constant at
3000 + 1000 b - j2000, the RX link data of short_basic, start offset 64 and
lag offset 0, with every other setting at its reset value. Beside the clean
TX slot it writes tx_link_bad_word.hex, the same slot with frame word 0x00
and the data -32768 + j32767 on every branch at TX sample 98, which is 30 TX
samples before the first basis window sample. Run from the repository root:
    python3 tests/tb/make_flag_cases.py
With --check it writes nothing and stops when the committed case differs
from what the model gives now.
"""

import argparse
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests/tb"))

import make_cases  # noqa: E402
import write_vectors  # noqa: E402
from pim import correlator, generator, link, pipeline, scene  # noqa: E402
from pim.hexfiles import map_lines  # noqa: E402

NAME = "short_tx_flag"
START_OFFSET = 64
BAD_SAMPLE = 2 * START_OFFSET - 30
BAD_FRAME_WORD = 0x00
BAD_I, BAD_Q = -32768, 32767


def case_files():
    sizes = correlator.SHORT
    settings = scene.Scene(sizes=sizes, seed=0, carriers=[], tx_rms=0.0, nco_offset_hz=0.0, norm_shift=[0, 0, 0, 0],
                           sources=[], start_offset=START_OFFSET, lag_offset=0)

    # Constant TX on every branch, RX of short_basic
    tx_i = np.array([[3000 + 1000 * branch] * sizes.slot_tx for branch in range(4)], dtype=np.int64)
    tx_q = np.full((4, sizes.slot_tx), -2000, dtype=np.int64)
    basic = scene.build(dict(write_vectors.short_cases())["short_basic"])
    basis_i, basis_q, saturations = generator.periodic_basis(tx_i, tx_q, 0, settings.norm_shift)
    built = scene.Built(settings, tx_i, tx_q, basis_i, basis_q, basic.rx_i, basic.rx_q, [], saturations)
    snapshot = pipeline.run(built)

    # Bad word in the TX slot
    clean = link.tx_link_lines(tx_i, tx_q)
    bad_i, bad_q = tx_i.copy(), tx_q.copy()
    bad_i[:, BAD_SAMPLE] = BAD_I
    bad_q[:, BAD_SAMPLE] = BAD_Q
    bad = link.tx_link_lines(bad_i, bad_q)
    bad[BAD_SAMPLE] = f"{BAD_FRAME_WORD:02X}" + bad[BAD_SAMPLE][2:]

    registers = write_vectors.register_values(settings, snapshot.map_shift)
    files = {
        "tx_link.hex": clean,
        "tx_link_bad_word.hex": bad,
        "rx_link.hex": link.rx_link_lines(basic.rx_i, basic.rx_q),
        "maps.hex": map_lines(snapshot.map_re, snapshot.map_im),
        "detections.hex": [d.line() for d in snapshot.detections],
        "config.txt": make_cases.config_lines(registers),
    }
    record = {"name": NAME,
              "settings": {key.lower(): value for key, value in registers.items()},
              "tx": "branch b constant at 3000 + 1000 b - j2000",
              "rx_link_data_of": "short_basic",
              "bad_word": {"file": "tx_link_bad_word.hex", "tx_sample": BAD_SAMPLE,
                           "frame_word": BAD_FRAME_WORD, "data": [BAD_I, BAD_Q]},
              "map_saturations": int(snapshot.saturated.sum()),
              "detections": [dict(vars(d), delay_samples=d.delay_samples) for d in snapshot.detections],
              "written_by": "python3 tests/tb/make_flag_cases.py"}
    return files, json.dumps(record, indent=2) + "\n", snapshot


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed case, write nothing")
    args = parser.parse_args()
    files, record, snapshot = case_files()
    folder = ROOT / "tests/cases" / NAME

    # Compare with the committed files, or write them
    if args.check:
        wrong = [name for name, lines in files.items()
                 if not (folder / name).exists() or make_cases.lines_of(folder / name) != lines]
        if wrong:
            sys.exit(f"make_flag_cases: the model no longer rebuilds {NAME} ({', '.join(wrong)})")
    else:
        folder.mkdir(exist_ok=True)
        for name, lines in files.items():
            make_cases.write(folder, name, lines)
        (folder / "case.json").write_text(record)
    print(f"make_flag_cases: {NAME}{' checked' if args.check else ''}, start offset {START_OFFSET}, map shift "
          f"{snapshot.map_shift}, bad word at TX sample {BAD_SAMPLE}, {len(snapshot.detections)} detections, "
          f"{int(snapshot.saturated.sum())} saturated words")


if __name__ == "__main__":
    main()
