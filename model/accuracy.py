#!/usr/bin/env python3
"""Delay accuracy run"""

import argparse
import dataclasses
import datetime
import math
import os
import pathlib
import sys
import subprocess
import time

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from pim import correlator, families, peak, pipeline, scene  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
RX_RATE = 30.72e6
TOLERANCE = 0.1
BAR = 0.95
RATIO_DB = 20.0



def source_commit():
    # Name the commit of the model that ran, and say if the tree differed from it
    root = pathlib.Path(__file__).resolve().parent.parent
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root, text=True,
                                stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "model", "tests/cases"], cwd=root, text=True,
                               stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return f"{commit}, with uncommitted changes to the model" if dirty else commit

def crb_sigma(rms_bandwidth, ratio_db):
    # Delay bound in samples for an RMS bandwidth in Hz
    f_equiv = rms_bandwidth * math.sqrt(12) / RX_RATE
    ratio = 10 ** (ratio_db / 10)
    return f_equiv, math.sqrt(3 / (2 * math.pi**2 * f_equiv**2 * ratio))


def within(sigma, tolerance=TOLERANCE):
    return math.erf(tolerance / (sigma * math.sqrt(2)))


def planted_detections(case):
    built = scene.build(case)
    maps = sorted({source.map for source in case.sources})
    snap = pipeline.run(built, maps=maps)
    return built, snap


def accuracy_scenes(count, first_seed, fault=0.0):
    rows = []
    for index in range(count):
        seed = first_seed + index
        case = families.accuracy_scene(seed, ratio_db=RATIO_DB)
        source = case.sources[0]
        built, snap = planted_detections(case)
        found = [d for d in snap.detections if d.map == source.map]
        bandwidth = built.sources[0]["rms_bandwidth_hz"]
        f_equiv, sigma = crb_sigma(bandwidth, RATIO_DB)
        error = found[0].delay_samples + fault - source.delay if found else None
        hit = error is not None and abs(error) <= TOLERANCE
        rows.append(dict(index=index, seed=seed, map=source.map, order=source.order, delay=source.delay,
                         estimate=found[0].delay_samples if found else None, error=error, hit=hit,
                         bandwidth=bandwidth, f_equiv=f_equiv, sigma=sigma, detections=len(found)))
        text = f"{error:+.4f}" if error is not None else "no detection"
        mark = "ok  " if hit else "MISS"
        print(f"  {mark} scene {index:3d} seed {seed} map {source.map:2d} IM{source.order} delay {source.delay:9.4f} "
              f"error {text} B_rms {bandwidth / 1e6:.2f} MHz f_equiv {f_equiv:.3f} CRB {sigma:.4f}", flush=True)
    return rows


def cross_scenes(count, first_seed, fault=0.0):
    rows = []
    for index in range(count):
        seed = first_seed + index
        case = families.cross_scene(seed, ratio_db=RATIO_DB)
        source = case.sources[0]
        built, snap = planted_detections(case)
        found = [d for d in snap.detections if d.map == source.map]
        bandwidth = built.sources[0]["rms_bandwidth_hz"]
        f_equiv, sigma = crb_sigma(bandwidth, RATIO_DB)
        error = found[0].delay_samples + fault - source.delay if found else None
        hit = error is not None and abs(error) <= TOLERANCE
        rows.append(dict(index=index, seed=seed, map=source.map, branch=source.tx_branch, partner=source.partner,
                         basis_select=case.basis_select, companions=case.extra["companions"],
                         others=[s.map for s in case.sources[1:]], delay=source.delay,
                         estimate=found[0].delay_samples if found else None, error=error, hit=hit,
                         bandwidth=bandwidth, f_equiv=f_equiv, sigma=sigma, detections=len(found)))
        text = f"{error:+.4f}" if error is not None else "no detection"
        mark = "ok  " if hit else "MISS"
        print(f"  {mark} cross scene {index:3d} seed {seed} map {source.map:2d} c{source.tx_branch}{source.partner} "
              f"select 0x{case.basis_select:02X} {case.extra['companions']:16s} delay {source.delay:9.4f} "
              f"error {text} B_rms {bandwidth / 1e6:.2f} MHz CRB {sigma:.4f}", flush=True)
    return rows


def partner_choices(rows):
    # Scenes and hits of each branch and partner
    choices = {}
    for r in rows:
        scenes, hits = choices.get((r["branch"], r["partner"]), (0, 0))
        choices[(r["branch"], r["partner"])] = (scenes + 1, hits + r["hit"])
    return choices


def sidelobe_scenes(count, first_seed):
    rows = []
    for index in range(count):
        seed = first_seed + index
        ratio_db = 30.0 + 10.0 * index / max(count - 1, 1)
        case = families.accuracy_scene(seed, ratio_db=ratio_db)
        source = case.sources[0]
        _, snap = planted_detections(case)
        found = [d for d in snap.detections if d.map == source.map]
        ok = len(found) == 1 and abs(found[0].delay_samples - source.delay) <= TOLERANCE
        rows.append(dict(kind="one source", seed=seed, ratio_db=ratio_db, detections=len(found), ok=ok,
                         errors=[round(d.delay_samples - source.delay, 3) for d in found]))
        print(f"  {'ok  ' if ok else 'FAIL'} one source at {ratio_db:.1f} dB seed {seed}: {len(found)} detections "
              f"{[round(d.delay_samples - source.delay, 3) for d in found]}", flush=True)
    return rows


def two_source_scenes(count, first_seed):
    rows = []
    for index in range(count):
        seed = first_seed + index
        case = families.two_source_scene(seed)
        truths = sorted(source.delay for source in case.sources)
        _, snap = planted_detections(case)
        found = sorted(d.delay_samples for d in snap.detections if d.map == case.sources[0].map)
        ok = len(found) == 2 and all(abs(a - b) <= 0.25 for a, b in zip(found, truths))
        errors = [round(a - b, 3) for a, b in zip(found, truths)]
        rows.append(dict(kind="two sources", seed=seed, detections=len(found), ok=ok, errors=errors))
        print(f"  {'ok  ' if ok else 'FAIL'} two sources 10 lags apart seed {seed}: {len(found)} detections, "
              f"errors {errors}", flush=True)
    return rows


# Lag offset, internal delay in samples, true delay, hand-computed distance in m
DISTANCE_CASES = [
    (200, 180.0, 260.0, 390.355),
    (1000, 37.5, 1123.25, 5297.846),
    (10, 60.0, 30.6, -143.455),
    (4000, 0.0, 4300.4, 20983.520),
]


def distance_cases(first_seed):
    rows = []
    for index, (lag_offset, internal, delay, expected_m) in enumerate(DISTANCE_CASES):
        seed = first_seed + index
        case = families.accuracy_scene(seed, ratio_db=30.0)
        source = dataclasses.replace(case.sources[0], delay=delay)
        case = dataclasses.replace(case, sources=[source], lag_offset=lag_offset,
                                   internal_delay=int(round(internal * 256)))
        _, snap = planted_detections(case)
        found = [d for d in snap.detections if d.map == source.map]
        if not found:
            rows.append(dict(kind="distance", seed=seed, ok=False, text="no detection"))
            print(f"  FAIL distance case {index}: no detection", flush=True)
            continue
        best = found[0]
        formula_m = (best.delay_samples - internal) * peak.METERS_PER_SAMPLE
        arithmetic_ok = abs(best.distance_mm / 1000 - formula_m) <= 0.001
        estimate_ok = abs(best.distance_mm / 1000 - expected_m) <= TOLERANCE * peak.METERS_PER_SAMPLE
        ok = arithmetic_ok and estimate_ok
        text = (f"lag offset {lag_offset}, internal delay {internal}, delay {delay}: reported "
                f"{best.distance_mm / 1000:.3f} m, hand {expected_m:.3f} m, formula on reported delay {formula_m:.3f} m")
        rows.append(dict(kind="distance", seed=seed, ok=ok, text=text))
        print(f"  {'ok  ' if ok else 'FAIL'} distance case {index}: {text}", flush=True)
    return rows


def cross_record_lines(rows):
    if not rows:
        return ["", "## Cross-term scenes", "", "None run."]
    hits = sum(r["hit"] for r in rows)
    errors = np.array([r["error"] for r in rows if r["error"] is not None])
    bandwidths = np.array([r["bandwidth"] for r in rows]) / 1e6
    expected = np.mean([within(r["sigma"]) for r in rows])
    lines = [
        "",
        "## Cross-term scenes",
        "",
        "Each scene carries one cross-term source x_b^2 conj(x_n) on stream 2b+1, with BASIS_SELECT selecting it,",
        "alone or beside IM3 and IM5 sources at 20 to 25 dB on other maps. The seed sets the branch, the partner and",
        "the companions in turn, and the other branches' selection bits are drawn.",
        "",
        "| Check | Result | Bar |",
        "|---|---|---|",
        f"| Delay within {TOLERANCE} sample at {RATIO_DB:.0f} dB | {hits} of {len(rows)} ({100 * hits / len(rows):.1f}%) "
        f"| {100 * BAR:.0f}% |",
        f"| Expected from the bound per scene | {100 * expected:.1f}% | |",
        f"| RMS error | {np.sqrt(np.mean(errors ** 2)):.4f} sample | |" if len(errors) else "| RMS error | none detected | |",
        f"| Mean error | {np.mean(errors):+.4f} sample | |" if len(errors) else "| Mean error | none detected | |",
        f"| B_rms of the planted cross term | {bandwidths.min():.2f} to {bandwidths.max():.2f} MHz, "
        f"mean {bandwidths.mean():.2f} | at least 6.8 MHz |",
        "",
        "| Branch b | Partner n | Scenes | Within 0.1 sample |",
        "|---|---|---|---|",
    ]
    for (branch, partner), (scenes, scene_hits) in sorted(partner_choices(rows).items()):
        lines.append(f"| {branch} | {partner} | {scenes} | {scene_hits} |")
    lines += ["", "| Companions | Scenes | Within 0.1 sample |", "|---|---|---|"]
    for kind in families.COMPANIONS:
        kind_rows = [r for r in rows if r["companions"] == kind]
        lines.append(f"| {kind} | {len(kind_rows)} | {sum(r['hit'] for r in kind_rows)} |")
    lines += ["", "### Cross-term misses", ""]
    misses = [r for r in rows if not r["hit"]]
    if misses:
        lines += ["| Scene | Seed | Map | b, n | BASIS_SELECT | Companions | Error (samples) | B_rms (MHz) | CRB sigma |",
                  "|---|---|---|---|---|---|---|---|---|"]
        for r in misses:
            error = f"{r['error']:+.4f}" if r["error"] is not None else "no detection"
            lines.append(f"| {r['index']} | {r['seed']} | {r['map']} | {r['branch']}, {r['partner']} | "
                         f"0x{r['basis_select']:02X} | {r['companions']} | {error} | {r['bandwidth'] / 1e6:.2f} | "
                         f"{r['sigma']:.4f} |")
    else:
        lines.append("None.")
    return lines


def write_record(path, args, rows, sidelobes, distances, hits, elapsed, cross):
    total = len(rows)
    misses = [r for r in rows if not r["hit"]]
    bandwidths = np.array([r["bandwidth"] for r in rows]) / 1e6
    expected = np.mean([within(r["sigma"]) for r in rows])
    errors = np.array([r["error"] for r in rows if r["error"] is not None])
    lines = [
        "# Delay accuracy run",
        "",
        f"Command: `python3 model/accuracy.py --scenes {args.scenes} --seed {args.seed}"
        f" --cross-scenes {args.cross_scenes}{f' --fault {args.fault}' if args.fault else ''}`",
        "",
        f"Commit: {source_commit()}",
        "",
        f"Run on {datetime.datetime.now(datetime.UTC).strftime('%Y-%m-%d %H:%M UTC')}, {elapsed:.0f} s.",
        "",
        "| Check | Result | Bar |",
        "|---|---|---|",
        f"| Delay within {TOLERANCE} sample at {RATIO_DB:.0f} dB | {hits} of {total} ({100 * hits / total:.1f}%) | {100 * BAR:.0f}% |",
        f"| Expected from the bound per scene | {100 * expected:.1f}% | |",
        f"| RMS error | {np.sqrt(np.mean(errors ** 2)):.4f} sample | |",
        f"| Mean error | {np.mean(errors):+.4f} sample | |",
        f"| B_rms of the planted basis | {bandwidths.min():.2f} to {bandwidths.max():.2f} MHz, mean {bandwidths.mean():.2f} | at least 6.8 MHz |",
        f"| One source at 30 to 40 dB gives one detection | {sum(r['ok'] for r in sidelobes if r['kind'] == 'one source')} of "
        f"{sum(1 for r in sidelobes if r['kind'] == 'one source')} | all |",
        f"| Two sources 10 lags apart give two detections | {sum(r['ok'] for r in sidelobes if r['kind'] == 'two sources')} of "
        f"{sum(1 for r in sidelobes if r['kind'] == 'two sources')} | all |",
        f"| Distance cases | {sum(r['ok'] for r in distances)} of {len(distances)} | all |",
        "",
        "Each scene carries one source of order 3 or 5 on a random pair of TX and RX branches, with two to four",
        "adjacent carriers of 9, 13.5 and 18 MHz spanning 30 to 41 MHz, crest factor reduction to 7 to 9 dB and an",
        "NCO offset of at most 5 MHz. The error is the delay of the first detection of the planted map less the planted",
        "delay. Every scene's seed, error, RMS bandwidth and bound are in scenes.csv beside this record.",
        "",
        "## Misses",
        "",
    ]
    if misses:
        lines += ["| Scene | Seed | Map | Error (samples) | B_rms (MHz) | CRB sigma |", "|---|---|---|---|---|---|"]
        for r in misses:
            error = f"{r['error']:+.4f}" if r["error"] is not None else "no detection"
            lines.append(f"| {r['index']} | {r['seed']} | {r['map']} | {error} | {r['bandwidth'] / 1e6:.2f} | {r['sigma']:.4f} |")
    else:
        lines.append("None.")
    lines += cross_record_lines(cross)
    failed = [r for r in sidelobes + distances if not r["ok"]]
    if failed:
        lines += ["", "## Failed sidelobe and distance cases", ""]
        lines += [f"- {r['kind']}, seed {r['seed']}: {r.get('text', r.get('errors'))}" for r in failed]
    lines += ["", "## Distance cases", ""]
    lines += [f"- {r['text']}" for r in distances if "text" in r]
    lines.append("")
    path.write_text("\n".join(lines))


def write_cross_table(path, rows):
    lines = ["scene,seed,map,branch,partner,basis_select,companions,delay,estimate,error,hit,rms_bandwidth_mhz,crb_sigma"]
    for r in rows:
        estimate = f"{r['estimate']:.5f}" if r["estimate"] is not None else ""
        error = f"{r['error']:+.5f}" if r["error"] is not None else ""
        lines.append(f"{r['index']},{r['seed']},{r['map']},{r['branch']},{r['partner']},0x{r['basis_select']:02X},"
                     f"{r['companions']},{r['delay']:.5f},{estimate},{error},{int(r['hit'])},"
                     f"{r['bandwidth'] / 1e6:.3f},{r['sigma']:.5f}")
    path.write_text("\n".join(lines) + "\n")


def write_table(path, rows):
    lines = ["scene,seed,map,order,delay,estimate,error,hit,rms_bandwidth_mhz,f_equiv,crb_sigma"]
    for r in rows:
        estimate = f"{r['estimate']:.5f}" if r["estimate"] is not None else ""
        error = f"{r['error']:+.5f}" if r["error"] is not None else ""
        lines.append(f"{r['index']},{r['seed']},{r['map']},{r['order']},{r['delay']:.5f},{estimate},{error},"
                     f"{int(r['hit'])},{r['bandwidth'] / 1e6:.3f},{r['f_equiv']:.4f},{r['sigma']:.5f}")
    path.write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenes", type=int, default=300)
    parser.add_argument("--seed", type=int, default=10000)
    parser.add_argument("--sidelobe-scenes", type=int, default=40)
    parser.add_argument("--two-source-scenes", type=int, default=20)
    parser.add_argument("--cross-scenes", type=int, default=256)
    parser.add_argument("--record", type=pathlib.Path, default=ROOT / "runs/accuracy/accuracy.md")
    parser.add_argument("--fault", type=float, default=0.0,
                        help="add this many samples to every delay estimate, to show that the bar catches a bias")
    args = parser.parse_args(argv)
    start = time.time()

    print(f"Accuracy: {args.scenes} scenes at {RATIO_DB:.0f} dB post-integration PIM-to-noise")
    rows = accuracy_scenes(args.scenes, args.seed, args.fault)
    hits = sum(r["hit"] for r in rows)
    print(f"Cross terms: {args.cross_scenes} scenes at {RATIO_DB:.0f} dB")
    cross = cross_scenes(args.cross_scenes, args.seed + 400000, args.fault)
    cross_hits = sum(r["hit"] for r in cross)
    print(f"Sidelobes: {args.sidelobe_scenes} single sources at 30 to 40 dB, {args.two_source_scenes} pairs")
    sidelobes = sidelobe_scenes(args.sidelobe_scenes, args.seed + 100000)
    sidelobes += two_source_scenes(args.two_source_scenes, args.seed + 200000)
    print("Distances")
    distances = distance_cases(args.seed + 300000)
    elapsed = time.time() - start

    args.record.parent.mkdir(parents=True, exist_ok=True)
    write_record(args.record, args, rows, sidelobes, distances, hits, elapsed, cross)
    write_table(args.record.with_name("scenes.csv"), rows)
    write_cross_table(args.record.with_name("cross_scenes.csv"), cross)

    checks = {
        f"{hits} of {len(rows)} delays within {TOLERANCE} sample (bar {100 * BAR:.0f}%)": hits >= BAR * len(rows),
        "every planted basis has B_rms of at least 6.8 MHz": all(r["bandwidth"] >= 6.8e6 for r in rows),
        f"{cross_hits} of {len(cross)} cross-term delays within {TOLERANCE} sample (bar {100 * BAR:.0f}%)":
            len(cross) > 0 and cross_hits >= BAR * len(cross),
        "every planted cross term has B_rms of at least 6.8 MHz": all(r["bandwidth"] >= 6.8e6 for r in cross),
        "cross-term scenes cover all eight partner choices": len(partner_choices(cross)) == 8,
        "sidelobe scenes": all(r["ok"] for r in sidelobes),
        "distance cases": all(r["ok"] for r in distances),
    }
    for text, ok in checks.items():
        print(f"{'PASS' if ok else 'FAIL'} {text}")
    passed = sum(checks.values())
    print(f"Record written to {args.record} after {elapsed:.0f} s")
    print(f"{passed} passed, {len(checks) - passed} failed")
    return 0 if passed == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
