#!/usr/bin/env python3
"""Test vector writer"""

import argparse
import json
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from pim import correlator, generator, link, pipeline, scene  # noqa: E402
from pim.hexfiles import iq_lines, map_lines, write_lines  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases"

FIRST_PULSE = 16
# Inputs up to this many samples after the first pulse stay zero, see doc/model.rst
QUIET_AFTER_PULSE = 9


def generator_input(kind, rng, samples):
    if kind == "random":
        return rng.integers(-12000, 12001, (2, 4, samples))
    if kind == "traffic":
        values = np.empty((2, 4, samples), dtype=np.int64)
        for branch in range(4):
            wave = scene.multicarrier(rng, samples, [(-12e6, 9e6), (4e6, 4.5e6), (15e6, 9e6)], 5000)
            values[0, branch], values[1, branch] = scene.quantize(wave)
        return values
    if kind == "full_scale":
        # Mix extreme codes, full-scale noise and alternating runs that drive filter overshoot
        values = rng.choice(np.array([-32768, 32767, -32767, 0, 32766]), (2, 4, samples))
        noise = rng.integers(-32768, 32768, (2, 4, samples))
        runs = np.where((np.arange(samples) // 3) % 2 == 0, 32767, -32768)
        choice = rng.integers(0, 3, samples)
        values = np.where(choice == 0, values, np.where(choice == 1, noise, runs))
        return values.astype(np.int64)
    if kind == "corners":
        # Hold extreme codes in runs of 48 samples, so that the mixers sit on their corners
        codes = np.array([[-32768, -32767], [-32768, -32768], [-32767, -32768], [32767, -32768],
                          [-32768, 32767], [32767, 32767]])
        values = np.empty((2, 4, samples), dtype=np.int64)
        for branch in range(4):
            for start in range(0, samples, 48):
                pick = codes[rng.integers(0, len(codes))] if rng.integers(0, 4) else rng.integers(-32768, 32768, 2)
                values[:, branch, start : start + 48] = np.asarray(pick)[:, None]
        return values
    if kind == "impulse":
        values = np.zeros((2, 4, samples), dtype=np.int64)
        for branch in range(4):
            for start in range(60 + 37 * branch, samples, 211):
                values[0, branch, start] = 32767 if (start // 211) % 2 else -32768
                values[1, branch, start + 5 if start + 5 < samples else start] = 20000
        return values
    raise ValueError(kind)


GENERATOR_CASES = [
    # name, input, samples, pulse gaps, NCO increment, normalization shifts, BASIS_SELECT
    ("random_moderate", "random", 3600, [1024, 1024, 1024], 0x0DA74B31, [0, 1, 2, 3], 0x00),
    ("traffic", "traffic", 4096, [1024, 1024, 1024], 0xC2000000, [0, 1, 1, 2], 0x00),
    ("full_scale", "full_scale", 3200, [1024, 1024, 1024], 0x3F1E2D4C, [7, 6, 5, 0], 0x00),
    ("reanchor", "random", 3400, [1001, 802, 511, 7], 0x9ABCDEF1, [2, 1, 0, 4], 0x00),
    ("impulse", "impulse", 2400, [1024, 1024], 0x00400000, [7, 7, 7, 7], 0x00),
]

# Cross-term cases, seeded apart from the cases above. 0x0F and 0xFF take every
# partner of every branch, 0x11 and 0x08 the wrap between branches 3 and 0 alone,
# and the corner cases hold mixer outputs of -32,768 and -32,767.
CROSS_CASES = [
    ("cross_next_0f", "traffic", 2400, [1024, 1024], 0xC2000000, [1, 2, 1, 3], 0x0F),
    ("cross_previous_ff", "traffic", 2400, [1024, 1024], 0x3D000001, [2, 1, 3, 1], 0xFF),
    ("cross_mixed_05", "random", 2200, [1024, 1024], 0x0DA74B31, [0, 1, 2, 3], 0x05),
    ("cross_mixed_5a", "random", 2200, [1024, 1024], 0x5A5A5A5B, [3, 2, 1, 0], 0x5A),
    ("cross_mixed_a3", "traffic", 2200, [1024, 1024], 0x8F000000, [1, 3, 2, 1], 0xA3),
    ("cross_wrap_11", "random", 2000, [1024], 0x12345679, [0, 2, 1, 3], 0x11),
    ("cross_wrap_08", "random", 2000, [1024], 0x87654321, [2, 0, 1, 1], 0x08),
    ("cross_partner_88", "random", 2000, [1024], 0x2468ACE1, [1, 1, 0, 3], 0x88),
    ("cross_partner_bits_f0", "random", 2000, [1024], 0x0F0F0F0F, [1, 0, 2, 1], 0xF0),
    ("cross_corners_0f", "corners", 2400, [1024, 1024], 0x40000000, [0, 3, 0, 5], 0x0F),
    ("cross_corners_ff", "corners", 2400, [1024, 1024], 0x00000000, [0, 0, 4, 7], 0xFF),
    ("cross_corners_6b", "corners", 2400, [1024, 1024], 0x40000000, [0, 7, 0, 1], 0x6B),
    ("cross_reanchor_3c", "random", 3400, [1001, 802, 511, 7], 0x9ABCDEF1, [2, 1, 0, 4], 0x3C),
]


def corner_counts(result, select):
    # Samples of selected branches and their partners at mi = -32,768 with mq = -32,767 or -32,768
    stages = result.stages
    counts = {"-32768,-32767": 0, "-32768,-32768": 0}
    for branch in range(4):
        if not generator.cross_selected(branch, select):
            continue
        for used in (branch, generator.partner(branch, select)):
            low_i = stages["m_i"][used] == -32768
            counts["-32768,-32767"] += int(np.count_nonzero(low_i & (stages["m_q"][used] == -32767)))
            counts["-32768,-32768"] += int(np.count_nonzero(low_i & (stages["m_q"][used] == -32768)))
    return counts


def write_generator_case(name, kind, samples, gaps, increment, shifts, select, seed):
    rng = np.random.default_rng(seed)
    values = generator_input(kind, rng, samples)
    values[:, :, : FIRST_PULSE + QUIET_AFTER_PULSE + 1] = 0
    pulse = np.zeros(samples, dtype=np.int64)
    position = FIRST_PULSE
    pulse[position] = 1
    for gap in gaps:
        position += gap
        if position < samples:
            pulse[position] = 1

    result = generator.generate(values[0], values[1], pulse, increment, shifts, keep_stages=True, basis_select=select)
    start = result.first_pulse()
    folder = CASES / "generator" / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "gen_in.hex", iq_lines(values[0], values[1], pulse))
    write_lines(folder / "gen_out.hex", iq_lines(result.i[:, start:], result.q[:, start:], result.pulse[start:]))
    settings = {
        "nco_increment": int(increment),
        "norm_shift": [int(s) for s in shifts],
        "basis_select": int(select),
        "seed": seed,
        "input_samples": samples,
        "output_samples": int(result.i.shape[1] - start),
        "first_pulse_input": FIRST_PULSE,
        "pulse_inputs": [int(p) for p in np.flatnonzero(pulse)],
        "saturations": result.saturations,
    }
    if select:
        settings["corners"] = corner_counts(result, select)
    (folder / "settings.json").write_text(json.dumps(settings, indent=2) + "\n")
    corners = f", corners {settings['corners']}" if select else ""
    print(f"generator/{name}: BASIS_SELECT 0x{select:02X}, {samples} inputs, {settings['output_samples']} outputs, "
          f"saturations {result.saturations}{corners}")


def write_nco_table():
    folder = CASES / "generator"
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"{int(c) & 0x3FFFF:05X}{int(s) & 0x3FFFF:05X}" for c, s in zip(generator.NCO_COS, generator.NCO_SIN)]
    write_lines(folder / "nco_table.hex", lines)


REGISTERS = [
    ("NCO_INCREMENT", 0x0010),
    ("NORM_SHIFT", 0x0014),
    ("BASIS_SELECT", 0x0018),
    ("START_OFFSET", 0x0020),
    ("LAG_OFFSET", 0x0024),
    ("MAP_SHIFT", 0x0028),
    ("INTERNAL_DELAY", 0x002C),
    ("PEAK_THRESHOLD", 0x0030),
    ("CONTROL", 0x0008),
]

WIDE_CARRIERS = [(-10e6, 18e6), (10e6, 18e6)]


def register_values(case, map_shift):
    norm = 0
    for branch, shift in enumerate(case.norm_shift):
        norm |= shift << (4 * branch)
    return {
        "NCO_INCREMENT": scene.nco_increment(case.nco_offset_hz),
        "NORM_SHIFT": norm,
        "BASIS_SELECT": case.basis_select,
        "START_OFFSET": case.start_offset,
        "LAG_OFFSET": case.lag_offset,
        "MAP_SHIFT": map_shift,
        "INTERNAL_DELAY": case.internal_delay,
        "PEAK_THRESHOLD": case.peak_threshold,
        "CONTROL": 1,
    }


def write_case(name, case):
    built = scene.build(case)
    snap = pipeline.run(built)
    sizes = case.sizes
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)

    # Write one slot of each link, then the windows and maps
    write_lines(folder / "tx_link.hex", link.tx_link_lines(built.tx_i, built.tx_q))
    write_lines(folder / "rx_link.hex", link.rx_link_lines(built.rx_i, built.rx_q))
    write_lines(folder / "basis.hex", iq_lines(*snap.basis_window))
    write_lines(folder / "rx.hex", iq_lines(*snap.rx_window))
    write_lines(folder / "maps.hex", map_lines(snap.map_re, snap.map_im))
    write_lines(folder / "detections.hex", [d.line() for d in snap.detections])

    # Write the register writes, run last
    values = register_values(case, snap.map_shift)
    write_lines(folder / "config.txt", [f"{address:08X} {values[reg]:08X}" for reg, address in REGISTERS])

    description = case.describe()
    description.pop("sizes")
    record = {
        "name": name,
        "sizes": {"n_rx": sizes.n_rx, "n_lag": sizes.n_lag, "n_basis": sizes.n_basis,
                  "slot_tx": sizes.slot_tx, "slot_rx": sizes.slot_rx, "maps": correlator.MAPS},
        "seed": case.seed,
        "settings": {key.lower(): value for key, value in values.items()},
        "scene": description,
        "sources": built.sources,
        "generator_saturations": built.generator_saturations,
        "expected": {
            "map_saturations": [int(n) for n in snap.saturated],
            "largest_accumulator": int(max(np.abs(snap.acc_re).max(), np.abs(snap.acc_im).max())),
            "detections": [dict(vars(d), delay_samples=d.delay_samples) for d in snap.detections],
        },
        "written_by": "model/write_vectors.py",
    }
    (folder / "case.json").write_text(json.dumps(record, indent=2) + "\n")
    planted = [(s["map"], round(s["delay"], 3)) for s in built.sources]
    found = [(d.map, round(d.delay_samples, 3)) for d in snap.detections if d.map in {m for m, _ in planted}]
    print(f"{name}: map shift {snap.map_shift}, saturated words {int(snap.saturated.sum())}, "
          f"planted {planted}, detected {found}")
    return built, snap


def short_cases():
    short = correlator.SHORT
    yield "short_basic", scene.Scene(
        sizes=short, seed=201, carriers=WIDE_CARRIERS, tx_rms=6000, nco_offset_hz=-3e6, norm_shift=[1, 1, 1, 1], crest_db=8.0,
        sources=[scene.Source(0, 3, 1, 9.37, 0.7, 30.0), scene.Source(2, 5, 3, 15.62, -2.1, 30.0)])
    yield "short_offsets", scene.Scene(
        sizes=short, seed=202, carriers=WIDE_CARRIERS, tx_rms=6000, nco_offset_hz=2.5e6, norm_shift=[1, 2, 1, 2],
        crest_db=8.0, start_offset=200, lag_offset=300, internal_delay=250 * 256 + 77,
        sources=[scene.Source(1, 3, 0, 307.81, 1.3, 30.0), scene.Source(3, 3, 2, 317.25, 2.9, 28.0)])


def full_cases():
    yield "full_basic", scene.Scene(
        sizes=correlator.FULL, seed=301, carriers=WIDE_CARRIERS, tx_rms=6000, nco_offset_hz=-3e6,
        norm_shift=[1, 1, 1, 1], crest_db=8.0, lag_offset=100, internal_delay=int(30.5 * 256),
        sources=[scene.Source(0, 3, 0, 157.3, 0.4, 25.0), scene.Source(1, 5, 2, 330.8, 1.9, 30.0),
                 scene.Source(3, 3, 3, 501.2, -1.0, 20.0)])

    # Cross terms on branches 1 to 3 (0x4E): 1 with partner 2, 2 with partner 1, 3 with partner 0 across the wrap,
    # and IM5 on branch 0
    yield "full_cross", scene.Scene(
        sizes=correlator.FULL, seed=302, carriers=WIDE_CARRIERS, tx_rms=6000, nco_offset_hz=-3e6,
        norm_shift=[1, 0, 1, 0], crest_db=8.0, lag_offset=100, internal_delay=int(30.5 * 256), basis_select=0x4E,
        sources=[scene.Source(1, 3, 0, 157.3, 0.4, 25.0, partner=2), scene.Source(2, 3, 3, 330.8, 1.9, 30.0, partner=1),
                 scene.Source(3, 3, 1, 501.2, -1.0, 25.0, partner=0), scene.Source(0, 5, 2, 244.6, 0.9, 25.0)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", choices=["generator", "short", "full"], action="append")
    args = parser.parse_args()
    parts = args.only or ["generator", "short", "full"]

    if "generator" in parts:
        print("Writing generator vectors")
        write_nco_table()
        for seed, case in enumerate(GENERATOR_CASES, start=100):
            write_generator_case(*case, seed=seed)
        for seed, case in enumerate(CROSS_CASES, start=200):
            write_generator_case(*case, seed=seed)
    if "short" in parts:
        print("Writing short cases")
        for name, case in short_cases():
            write_case(name, case)
    if "full" in parts:
        print("Writing full-size cases")
        for name, case in full_cases():
            write_case(name, case)


if __name__ == "__main__":
    main()
