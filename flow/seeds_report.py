#!/usr/bin/env python3
"""Table of place-and-route seeds and the release rule on timing

Reads each seed folder that flow/pnr.sh writes (status, times, report.json,
sdf_timing.txt) and prints one row per seed. The release rule holds when
the committed seed and at least one other meet every clock, hold and the
crossing bounds included. A seed whose files are missing or unreadable
counts as not met. The margin bar of release 1.2 asks the same with every
clock at least 5% above its target. A seed that the flow stopped counts as a
miss, and a seed without a finished run, or with a report that cannot be
read, fails the bar outright.
"""

import argparse
import json
import pathlib
import re
import sys

HOLD_ROW = re.compile(r"^\s+(\S+)\s+(\d+)\s+(\d+)\s+\d+\s+\d+\s+\d+\s+(-?\d+)\s")
CROSS_ROW = re.compile(r"^\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s")
HOLD_HEADING = re.compile(r"^Hold, with (\d+) ps of clock skew allowed$")
HOLD_HEADER = re.compile(r"^\s+clock\s+checks\s")
CROSS_HEADER = re.compile(r"^\s+from\s+to\s+pins\s")
ROUTE_ROW = re.compile(r"^\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s")
ROUTE_HEADER = re.compile(r"^\s+launching cells\s+pins\s")
CLOCK_NAMES = {
    "$glbnet$sclk_tx": "sclk_tx",
    "$glbnet$sclk_rx": "sclk_rx",
    "$glbnet$clk_host": "clk_host",
    "$glbnet$clk_corr": "clk_corr",
    "$glbnet$rgmii_rxc$TRELLIS_IO_IN": "rgmii_rxc",
    "$glbnet$clk25$TRELLIS_IO_IN": "clk25",
}
COLUMNS = ["sclk_tx", "sclk_rx", "clk_host", "clk_corr", "rgmii_rxc", "clk25"]


def read_seed(folder):
    seed = {"folder": folder, "problems": [], "fmax": {}, "met": False, "missing": False, "unparsed": False}

    # Status and stage times from flow/pnr.sh
    status = folder / "status"
    if not status.exists():
        seed["problems"].append("no status file, the run did not finish")
        seed["missing"] = True
        return seed
    try:
        seed["status"] = int(status.read_text().split()[0])
    except (IndexError, ValueError):
        seed["problems"].append("unparsed status file")
        seed["unparsed"] = True
        return seed
    times = folder / "times"
    seed["times"] = {}
    if times.exists():
        for line in times.read_text().splitlines():
            try:
                stage, seconds, result = line.split()
                seed["times"][stage] = (int(seconds), int(result))
            except ValueError:
                seed["problems"].append(f"unparsed line in times: {line}")
                seed["unparsed"] = True
    if seed["status"] != 0:
        seed["problems"].append(f"flow status {seed['status']}")

    # Setup and utilization from nextpnr's report
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        seed["problems"].append(f"no routed report ({error.__class__.__name__})")
        seed["unparsed"] = seed["status"] == 0
        return seed
    try:
        for name, figures in report.get("fmax", {}).items():
            short = CLOCK_NAMES.get(name, name)
            seed["fmax"][short] = (float(figures["achieved"]), float(figures["constraint"]))
    except (AttributeError, KeyError, TypeError, ValueError) as error:
        seed["problems"].append(f"unparsed fmax entry in report.json ({error.__class__.__name__})")
        seed["unparsed"] = True
        return seed
    if not seed["fmax"]:
        seed["problems"].append("report has no fmax section")
        seed["unparsed"] = True
    for short, (achieved, target) in seed["fmax"].items():
        if achieved < target:
            seed["problems"].append(f"{short} {achieved:.2f} MHz below {target:.2f}")
    seed["utilization"] = {name: (value["used"], value["available"])
                           for name, value in report.get("utilization", {}).items()}

    # Hold and crossings from the SDF check
    text_path = folder / "sdf_timing.txt"
    if not text_path.exists():
        seed["problems"].append("no sdf_timing.txt")
        seed["unparsed"] = seed["status"] == 0
        return seed
    lines = text_path.read_text().splitlines()
    if not lines or lines[-1].strip() != "sdf_timing: pass":
        seed["problems"].append("SDF check did not pass")
    section = None
    hold = []
    over = 0
    pairs = 0
    routes = 0
    unparsed = []
    for line in lines:
        if line.startswith("Hold"):
            section = "hold"
            match = HOLD_HEADING.match(line)
            if match:
                seed["allowance"] = int(match.group(1))
            else:
                unparsed.append(line)
            continue
        if line.startswith("Crossings with a route bound"):
            section = "route"
            continue
        if line.startswith("Crossings"):
            section = "cross"
            continue
        if line and not line.startswith(" "):
            section = None
        if not line or section is None:
            continue
        if section == "hold" and not HOLD_HEADER.match(line):
            match = HOLD_ROW.match(line)
            if match:
                hold.append((int(match.group(4)), match.group(1), int(match.group(3))))
            else:
                unparsed.append(line)
        if section == "cross" and not CROSS_HEADER.match(line):
            match = CROSS_ROW.match(line)
            if match:
                pairs += 1
                over += int(match.group(4))
            else:
                unparsed.append(line)
        if section == "route" and not ROUTE_HEADER.match(line):
            match = ROUTE_ROW.match(line)
            if match:
                routes += 1
                over += int(match.group(3))
            elif line.endswith("no crossing path starts here"):
                routes += 1
                over += 1
            else:
                unparsed.append(line)
    if unparsed:
        seed["problems"].append(f"{len(unparsed)} unparsed lines in sdf_timing.txt, first: {unparsed[0].strip()}")
        seed["unparsed"] = True
    if not hold:
        seed["problems"].append("no hold section in sdf_timing.txt")
        seed["unparsed"] |= seed["status"] == 0
    if not pairs:
        seed["problems"].append("no crossing section in sdf_timing.txt")
        seed["unparsed"] |= seed["status"] == 0
    if not routes:
        seed["problems"].append("no route-bound section in sdf_timing.txt")
        seed["unparsed"] |= seed["status"] == 0
    seed["hold"] = min(hold) if hold else None
    seed["crossings"] = (pairs, over)
    seed["met"] = not seed["problems"]
    return seed


def margin_misses(seed, clocks, margin, allowance):
    """Reasons why a seed misses the margin bar, none when it meets it"""
    if seed["problems"]:
        return list(seed["problems"])
    misses = []
    for clock in clocks:
        if clock not in seed["fmax"]:
            misses.append(f"{clock} not reported")
            continue
        achieved, target = seed["fmax"][clock]
        if achieved * 100 < target * (100 + margin):
            misses.append(f"{clock} {100 * (achieved / target - 1):.2f}% above its target, below {margin:g}%")
    if seed.get("allowance") is None or seed["allowance"] < allowance:
        misses.append(f"hold checked with {seed.get('allowance')} ps of skew allowed, not {allowance}")
    if seed["hold"][0] < 0:
        misses.append(f"hold {seed['hold'][0]} ps on {seed['hold'][1]}")
    if seed["crossings"][1]:
        misses.append(f"{seed['crossings'][1]} crossing pairs over their bound")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", type=pathlib.Path, help="seed folders, committed seed first")
    parser.add_argument("--seeds", type=int, default=4, help="seeds that the release reports")
    parser.add_argument("--margin", type=float, default=5.0, help="least margin of every clock, percent")
    parser.add_argument("--allowance", type=int, default=300, help="least clock skew allowed in the hold check, ps")
    args = parser.parse_args()
    seeds = [read_seed(folder) for folder in args.folders]

    # One row per seed
    print("| Seed folder | Place s | Route s | " + " | ".join(COLUMNS) + " | Worst hold | Crossings over bound | Result |")
    print("|---" * (len(COLUMNS) + 6) + "|")
    for seed in seeds:
        times = seed.get("times", {})
        place = str(times["place"][0]) if "place" in times else "-"
        route = str(times["route"][0]) if "route" in times else "-"
        clocks = [f"{seed['fmax'][name][0]:.2f}" if name in seed["fmax"] else "-" for name in COLUMNS]
        hold = f"{seed['hold'][0]} ps ({seed['hold'][1]})" if seed.get("hold") else "-"
        crossings = f"{seed['crossings'][1]} of {seed['crossings'][0]} pairs" if seed.get("crossings") else "-"
        result = "met" if seed["met"] else "not met: " + "; ".join(seed["problems"])
        print(f"| {seed['folder']} | {place} | {route} | " + " | ".join(clocks) + f" | {hold} | {crossings} | {result} |")

    # Utilization of the committed seed
    utilization = seeds[0].get("utilization", {})
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "DCCA", "TRELLIS_IO"):
        if name in utilization:
            used, available = utilization[name]
            print(f"{seeds[0]['folder']}: {name} {used} of {available} ({100.0 * used / available:.0f}%)")

    # Release rule: the committed seed and one other
    others = sum(seed["met"] for seed in seeds[1:])
    rule = seeds[0]["met"] and others >= 1
    print(f"committed seed {'met' if seeds[0]['met'] else 'not met'}, {others} of {len(seeds) - 1} others met")
    print(f"release rule on timing: {'met' if rule else 'not met'}")

    # Margin of every clock on every seed
    clocks = [name for name in COLUMNS if any(name in seed["fmax"] for seed in seeds)]
    clocks += sorted({name for seed in seeds for name in seed["fmax"]} - set(clocks))
    print(f"\nMargin above target, percent (bar: every clock {args.margin:g}% or more, hold slack 0 ps or more "
          f"after {args.allowance} ps of skew, every crossing below its bound)\n")
    print("| Seed folder | " + " | ".join(clocks) + " | Worst hold | Margin bar |")
    print("|---" * (len(clocks) + 3) + "|")
    for seed in seeds:
        seed["misses"] = margin_misses(seed, clocks, args.margin, args.allowance)
        margins = []
        for name in clocks:
            if name in seed["fmax"]:
                achieved, target = seed["fmax"][name]
                margins.append(f"{100 * (achieved / target - 1):+.2f}")
            else:
                margins.append("-")
        hold = f"{seed['hold'][0]} ps" if seed.get("hold") else "-"
        result = "met" if not seed["misses"] else "not met: " + "; ".join(seed["misses"])
        print(f"| {seed['folder']} | " + " | ".join(margins) + f" | {hold} | {result} |")

    # Release 1.2 bar: the committed seed and one other, every seed reported
    failures = []
    if len(seeds) < args.seeds:
        failures.append(f"{len(seeds)} seeds given, {args.seeds} needed")
    for seed in seeds:
        if seed["missing"]:
            failures.append(f"{seed['folder']} has no finished run")
        elif seed["unparsed"]:
            failures.append(f"{seed['folder']} has an unparsed or incomplete report")
    if seeds[0]["misses"]:
        failures.append("committed seed misses the bar")
    others = sum(not seed["misses"] for seed in seeds[1:])
    if others < 1:
        failures.append("no other seed meets the bar")
    print(f"committed seed {'meets' if not seeds[0]['misses'] else 'misses'} the margin bar, "
          f"{others} of {len(seeds) - 1} others meet it")
    if failures:
        print("margin bar: FAIL (" + "; ".join(failures) + ")")
        return 1
    print("margin bar: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
