#!/usr/bin/env python3
"""Case of the pulse-offset guard scenarios

Writes tests/cases/short_guard: the link data of short_basic correlated by
the model at start offset 300. That start offset covers an RX pulse half a
short slot ahead of the token's decision, which is where the card pairs an
RX pulse moved across the half-slot edge. Run from the repository root.
"""

import dataclasses
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests/tb"))

import make_cases  # noqa: E402
import write_vectors  # noqa: E402
from pim import link, pipeline, scene  # noqa: E402
from pim.hexfiles import map_lines  # noqa: E402

START_OFFSET = 300


def main():
    basic = dict(write_vectors.short_cases())["short_basic"]
    built = scene.build(basic)
    shift = pipeline.run(built, maps=[]).map_shift
    settings = dataclasses.replace(basic, start_offset=START_OFFSET)
    variant = dataclasses.replace(built, scene=dataclasses.replace(settings, map_shift=shift))
    snapshot = pipeline.run(variant)

    # Write the link data, maps, detections and register values
    folder = ROOT / "tests/cases/short_guard"
    folder.mkdir(exist_ok=True)
    make_cases.write(folder, "tx_link.hex", link.tx_link_lines(built.tx_i, built.tx_q))
    make_cases.write(folder, "rx_link.hex", link.rx_link_lines(built.rx_i, built.rx_q))
    make_cases.write(folder, "maps.hex", map_lines(snapshot.map_re, snapshot.map_im))
    make_cases.write(folder, "detections.hex", [d.line() for d in snapshot.detections])
    registers = write_vectors.register_values(settings, shift)
    make_cases.write(folder, "config.txt", make_cases.config_lines(registers))
    record = {"name": "short_guard", "seed": settings.seed,
              "settings": {key.lower(): value for key, value in registers.items()},
              "link_data_of": "short_basic",
              "detections": [dict(vars(d), delay_samples=d.delay_samples) for d in snapshot.detections],
              "written_by": f"tests/tb/make_guard_cases.py: the link data of short_basic, rebuilt from its scene, "
                            f"correlated by the model with start offset {START_OFFSET} at the map shift of "
                            f"short_basic"}
    (folder / "case.json").write_text(json.dumps(record, indent=2) + "\n")
    print(f"make_guard_cases: short_guard, start offset {START_OFFSET}, {len(snapshot.detections)} detections,"
          f" {int(snapshot.saturated.sum())} saturated words")


if __name__ == "__main__":
    main()
