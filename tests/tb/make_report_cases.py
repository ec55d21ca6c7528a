#!/usr/bin/env python3
"""Cases of the clk_corr reset during a report, built with the project model

Writes one scene with every setting of short_basic but its seed, at MAP_SHIFT
14 with PEAK_THRESHOLD 0 and 600, in the formats of the Model files section of
the interface document, and the list of the second for the testbench.
"""

import argparse
import dataclasses
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests/tb"))

import write_vectors  # noqa: E402
from make_cases import config_lines, write  # noqa: E402
from pim import link, pipeline, scene  # noqa: E402

MAP_SHIFT = 14
THRESHOLDS = (0, 600)

# The first scene seed after short_basic's that gives a whole report of 128 records at threshold 0 and some
# records at 600
SCENE_SEED = 213


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)

    basic = dataclasses.replace(dict(write_vectors.short_cases())["short_basic"], seed=SCENE_SEED)
    built = scene.build(basic)
    names = []
    counts = []
    for threshold in THRESHOLDS:
        settings = dataclasses.replace(basic, peak_threshold=threshold, map_shift=MAP_SHIFT)
        snap = pipeline.run(dataclasses.replace(built, scene=settings))
        folder = args.output / f"short_reset_shift{MAP_SHIFT}_threshold{threshold}"
        folder.mkdir(exist_ok=True)
        write(folder, "tx_link.hex", link.tx_link_lines(built.tx_i, built.tx_q))
        write(folder, "rx_link.hex", link.rx_link_lines(built.rx_i, built.rx_q))
        write(folder, "maps.hex", write_vectors.map_lines(snap.map_re, snap.map_im))
        write(folder, "detections.hex", [d.line() for d in snap.detections])
        write(folder, "config.txt", config_lines(write_vectors.register_values(settings, MAP_SHIFT)))
        names.append(str(folder))
        counts.append(len(snap.detections))

    # A full report at threshold 0 and a short one at 600, so that a mixed datagram shows
    if counts[0] != 128 or not 1 <= counts[1] <= 8:
        sys.exit(f"make_report_cases: thresholds {THRESHOLDS} give {counts} detections, expected 128 and 1 to 8")
    (args.output / "corr_reset_cases.txt").write_text("\n".join(names[1:]) + "\n")
    print(f"make_report_cases: MAP_SHIFT {MAP_SHIFT}, thresholds {THRESHOLDS[0]} and {THRESHOLDS[1]} written, "
          f"{counts[0]} and {counts[1]} detections")


if __name__ == "__main__":
    main()
