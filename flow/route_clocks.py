#!/usr/bin/env python3
"""Clock constraints for routing a placed design

A design that nextpnr writes after placement keeps its cells and their
sites but not the clock constraints of the LPF. This script reads the clock
targets that the placement log reports, after global promotion renamed the
clock nets, and writes them as a nextpnr script for the routing run. With
--compare it checks that the routing log reports every clock of the
placement log with the same target.
"""

import re
import sys

CLOCK = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def clock_targets(path):
    targets = {}
    with open(path) as handle:
        for line in handle:
            if "Max frequency for clock" not in line:
                continue
            match = CLOCK.search(line)
            if not match:
                raise ValueError(f"{path}: cannot parse: {line.strip()}")
            targets[match.group(1)] = float(match.group(4))
    if not targets:
        raise ValueError(f"{path}: no clock report found")
    return targets


def main(argv):
    if len(argv) == 4 and argv[1] == "--compare":
        placed = clock_targets(argv[2])
        routed = clock_targets(argv[3])
        problems = [f"{name}: {target} MHz after placement, {routed.get(name)} after routing"
                    for name, target in placed.items() if routed.get(name) != target]
        problems += [f"{name}: only after routing" for name in routed if name not in placed]
        for problem in problems:
            print(f"route_clocks: {problem}")
        print(f"route_clocks: {len(placed)} clocks compared, {len(problems)} differ")
        return 1 if problems else 0
    if len(argv) == 3:
        targets = clock_targets(argv[1])
        with open(argv[2], "w") as handle:
            handle.write("# Clock targets for routing, written by flow/route_clocks.py\n")
            for name, target in sorted(targets.items()):
                handle.write(f"ctx.addClock({name!r}, {target})\n")
        print(f"route_clocks: {len(targets)} clocks written to {argv[2]}")
        return 0
    print("usage: route_clocks.py PLACE.log CLOCKS.py | --compare PLACE.log ROUTE.log")
    return 2


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, ValueError) as error:
        print(f"route_clocks: {error}")
        sys.exit(1)
