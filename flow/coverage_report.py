#!/usr/bin/env python3
"""Line coverage of rtl/ from the annotation of verilator_coverage"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# Files under rtl/ that are left out, with the reason
EXCLUDED = {
    "rtl/pim_pkg.sv": "package of sizes and constants",
    "rtl/gen/pim_coeffs_pkg.sv": "package of filter coefficients",
    "rtl/gen/csd_pkg.sv": "package of functions evaluated at elaboration only",
    "rtl/peak/peak_coeffs_pkg.sv": "package of interpolator coefficients",
    "rtl/peak/peak_pkg.sv": "package of sizes and constants",
    "rtl/host/host_pkg.sv": "package of constants and crc32_byte, and Verilator puts no line points in "
                            "package functions",
    "rtl/gen/ecp5_mult18x18d.sv": "port declaration of the device multiplier, read by synthesis only",
}

# A file without these has only instances and continuous assignments, which line coverage never counts
PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial|final|function|task)\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

ANNOTATED = re.compile(r"^([ ~%])(\d{6,}) (.*)$")
PLAIN = re.compile(r"^ {8}(.*)$")
HEADER = "//      // verilator_coverage annotation"
ORIGIN = Path.cwd()


class ParseError(Exception):
    pass


def shown(path):
    return os.path.relpath(path, ORIGIN)


def parse_annotation(annotated, source):
    """Return (line number, state, text) for every line that carries a point."""
    lines = annotated.read_text().split("\n")
    if not lines or lines[0] != HEADER:
        raise ParseError(f"{shown(annotated)}: no annotation header")
    body = lines[1:]
    original = source.read_text().split("\n")

    # Verilator writes one extra empty line after the last newline
    while body and body[-1] in ("", " " * 8) and len(body) > len(original):
        body.pop()
    if len(body) != len(original):
        raise ParseError(f"{shown(annotated)}: {len(body)} lines against {len(original)} in {source}")

    counted = []
    for number, (line, text) in enumerate(zip(body, original), start=1):
        match = ANNOTATED.match(line)
        if match:
            state = {" ": "covered", "~": "partial", "%": "uncovered"}[match.group(1)]
            if match.group(3) != text:
                raise ParseError(f"{shown(annotated)}:{number}: text differs from {source}")
            counted.append((number, state, text))
            continue
        match = PLAIN.match(line)
        if match and match.group(1) == text:
            continue
        if line == "" and text == "":
            continue
        raise ParseError(f"{shown(annotated)}:{number}: unparsed line {line!r}")
    return counted


def read_points(merged):
    """Count the points of a merged .dat file by type, and refuse anything unexpected."""
    types = defaultdict(int)
    lines = merged.read_text(errors="replace").split("\n")
    if not lines or lines[0] != "# SystemC::Coverage-3":
        raise ParseError(f"{shown(merged)}: no coverage header")
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        match = re.fullmatch(r"C '(.*)' (\d+)", line)
        if not match:
            raise ParseError(f"{shown(merged)}:{number}: unparsed record")
        keys = dict(field.split("\x02", 1) for field in match.group(1).split("\x01") if "\x02" in field)
        types[keys.get("t", "")] += 1
    if not types:
        raise ParseError(f"{shown(merged)}: no coverage points")
    # Line coverage gives block and elsif points the type line and the two arms of an if or ?: the type branch
    unexpected = sorted(set(types) - {"line", "branch"})
    if unexpected:
        raise ParseError(f"{shown(merged)}: points of other coverage types: {' '.join(unexpected)}")
    return types


def percent(hit, total):
    # Truncate, so that a figure just below the target never prints as the target
    return f"{(1000 * hit // total) / 10:.1f}" if total else "-"


def uncovered_blocks(path, counted):
    """Runs of counted lines that are not covered, broken by a covered line."""
    blocks = []
    current = None
    for number, state, text in counted:
        if state == "covered":
            current = None
            continue
        if current is None:
            current = [path, number, number, 0, text.strip()]
            blocks.append(current)
        current[2] = number
        current[3] += 1
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--merged", required=True, type=Path, help="merged .dat file")
    parser.add_argument("--annotated", required=True, type=Path, help="verilator_coverage --annotate folder")
    parser.add_argument("--summary", required=True, type=Path, help="stdout of verilator_coverage --annotate")
    parser.add_argument("--target", type=float, default=90.0, help="target in percent of counted lines")
    parser.add_argument("--blocks", type=int, default=15, help="largest uncovered blocks to list")
    parser.add_argument("--root", type=Path, default=Path("."), help="checkout that holds rtl/")
    args = parser.parse_args()
    args.merged = args.merged.resolve()
    args.annotated = args.annotated.resolve()
    args.summary = args.summary.resolve()
    os.chdir(args.root)

    try:
        types = read_points(args.merged)
    except (ParseError, OSError) as error:
        print(f"coverage: {error}")
        return 1
    print("points: " + ", ".join(f"{count} {kind}" for kind, count in sorted(types.items())))

    # Read Verilator's own count of annotated lines
    summary = args.summary.read_text() if args.summary.is_file() else ""
    match = re.search(r"\((\d+)/(\d+)\)", summary)
    if not match:
        print(f"coverage: no line total in {args.summary}")
        return 1
    verilator_ok, verilator_lines = int(match.group(1)), int(match.group(2))
    if verilator_lines == 0:
        print("coverage: Verilator counted no lines")
        return 1

    annotated = {}
    if args.annotated.is_dir():
        annotated = {path.name: path for path in args.annotated.iterdir() if path.is_file()}
    if not annotated:
        print(f"coverage: no annotated sources in {args.annotated}")
        return 1

    # Tie each annotated file to one source, so the totals can be checked against Verilator
    sources = sorted(Path("rtl").rglob("*.sv"))
    sources += sorted(Path("tests/tb").glob("*.sv")) + sorted(Path("tests/tb").glob("*.svh"))
    sources += sorted(Path("sim/ecp5").glob("*.v")) + sorted(Path("sim/ecp5").glob("*.sv"))
    by_name = defaultdict(list)
    for source in sources:
        by_name[source.name].append(source)
    errors = []
    for name, paths in by_name.items():
        if len(paths) > 1 and name in annotated:
            errors.append(f"{name} names {len(paths)} sources, so its annotation is ambiguous")
    unknown = sorted(set(annotated) - set(by_name))
    if unknown:
        errors.append(f"annotation of unknown sources: {' '.join(unknown)}")

    results = {}
    try:
        for name, path in sorted(annotated.items()):
            if name in by_name and len(by_name[name]) == 1:
                results[by_name[name][0]] = parse_annotation(path, by_name[name][0])
    except ParseError as error:
        errors.append(str(error))

    if errors:
        for error in errors:
            print(f"coverage: {error}")
        return 1

    all_lines = sum(len(counted) for counted in results.values())
    all_ok = sum(1 for counted in results.values() for _, state, _ in counted if state == "covered")
    if (all_ok, all_lines) != (verilator_ok, verilator_lines):
        print(f"coverage: parsed {all_ok}/{all_lines} covered lines, Verilator reports "
              f"{verilator_ok}/{verilator_lines}")
        return 1

    # Check that every RTL file is either measured or left out for a reason
    rtl = [p for p in sources if p.parts[0] == "rtl"]
    structural = []
    for path in rtl:
        key = path.as_posix()
        counted = results.get(path, [])
        if key in EXCLUDED and counted:
            errors.append(f"{key} is excluded but Verilator counts {len(counted)} of its lines")
        elif key not in EXCLUDED and not counted:
            if PROCEDURAL.search(COMMENT.sub("", path.read_text())):
                errors.append(f"{key} has procedural code but no line points, so it was not built "
                              "into the testbench")
            else:
                structural.append(key)
    for key in EXCLUDED:
        if not Path(key).is_file():
            errors.append(f"excluded file {key} does not exist")
    if errors:
        for error in errors:
            print(f"coverage: {error}")
        return 1

    # Per file
    print(f"{'file':44} {'lines':>6} {'hit':>6} {'partial':>7} {'missed':>6} {'%':>6}")
    units = defaultdict(lambda: [0, 0])
    total_lines = total_hit = total_partial = 0
    blocks = []
    for path in rtl:
        key = path.as_posix()
        if key in EXCLUDED or key in structural:
            continue
        counted = results[path]
        hit = sum(1 for _, state, _ in counted if state == "covered")
        partial = sum(1 for _, state, _ in counted if state == "partial")
        missed = len(counted) - hit - partial
        print(f"{key:44} {len(counted):6} {hit:6} {partial:7} {missed:6} {percent(hit, len(counted)):>6}")
        unit = path.parts[1] if len(path.parts) > 2 else "(top)"
        units[unit][0] += len(counted)
        units[unit][1] += hit
        total_lines += len(counted)
        total_hit += hit
        total_partial += partial
        blocks += uncovered_blocks(key, counted)

    # Per unit
    print()
    print(f"{'unit':12} {'lines':>6} {'hit':>6} {'%':>6}")
    for unit, (lines, hit) in sorted(units.items()):
        print(f"{unit:12} {lines:6} {hit:6} {percent(hit, lines):>6}")

    # Largest uncovered blocks
    print()
    print("largest uncovered blocks (partial lines included)")
    blocks.sort(key=lambda block: (-block[3], block[0], block[1]))
    for path, first, last, count, text in blocks[: args.blocks]:
        print(f"  {count:4} lines  {path}:{first}-{last}  {text[:60]}")

    print()
    print("excluded:")
    for key, reason in EXCLUDED.items():
        print(f"  {key}: {reason}")
    for key in structural:
        print(f"  {key}: instances and continuous assignments only, no line points")
    print("  tests/tb/*: testbench")
    print("  sim/ecp5/*: simulation models of device primitives")

    # Verdict, on exact integers
    print()
    print(f"lines with at least one point hit: {total_hit + total_partial} of {total_lines}, "
          f"{percent(total_hit + total_partial, total_lines)}% (not judged)")
    print(f"line coverage of rtl/: {total_hit} of {total_lines} lines with every point hit, "
          f"{percent(total_hit, total_lines)}% (target {args.target:g}%)")
    if total_lines == 0:
        print("coverage: FAIL, no RTL lines counted")
        return 1
    if total_hit * 100 < args.target * total_lines:
        print(f"coverage: FAIL, below the target of {args.target:g}%")
        return 1
    print("coverage: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
