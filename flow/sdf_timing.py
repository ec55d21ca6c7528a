#!/usr/bin/env python3
"""Hold and crossing check of a routed image

Reads the SDF that nextpnr writes after routing, rebuilds the timing graph
from it, and finds for every timing check the earliest and the latest
arrival from every launching clock. Paths inside one clock are checked for
hold, with an allowance for the skew of the global clock tree, which nextpnr
models as zero. Paths between clocks are the crossings, and their latest
arrival is compared with the bounds of the Card Specification. With --log,
the setup figure that the same graph gives for every clock is compared with
the one in nextpnr's log, as a check of the graph itself.
"""

import argparse
import re
import sys
from collections import defaultdict, deque

TRIPLE = r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)"
INTERCONNECT = re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")
IOPATH = re.compile(r"^\(IOPATH (\S+|\((?:pos|neg)edge \S+\)) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")
SETUPHOLD = re.compile(r"^\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                       + TRIPLE + " " + TRIPLE + r"\)$")
CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]*)"\)$')
INSTANCE = re.compile(r"^\(INSTANCE ?(\S*)\)$")
STRUCTURE = re.compile(r'^(\(DELAYFILE|\(SDFVERSION "[^"]*"\)|\(DESIGN "[^"]*"\)|\(VENDOR "[^"]*"\)'
                       r'|\(PROGRAM "[^"]*"\)|\(DIVIDER /\)|\(TIMESCALE 1ps\)|\(CELL|\(DELAY'
                       r'|\(ABSOLUTE|\(TIMINGCHECK|\))$')
CLOCK_PIN = re.compile(r"^(CLK|CLK[AB]|CLK[0-3]|WCK)$")
CLOCK_LOG = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CONSTANT = ("$PACKER_GND", "$PACKER_VCC")
BANDS = (0, 100, 200, 300)


class SdfError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    instance, _, pin = path.rpartition("/")
    if not instance:
        raise SdfError(f"no pin in {path}")
    return unescape(instance), pin


def triple(groups):
    values = [float(value) for value in groups if value != ""]
    if not values:
        raise SdfError("empty delay triple")
    return min(values), max(values)


def clock_name(driver):
    """Name of the clock that a global buffer output carries"""
    name = driver.split("/")[0]
    if name.startswith("$gbuf$"):
        name = name[len("$gbuf$"):]
    return name.replace("$TRELLIS_IO_IN", "")


class Graph:
    def __init__(self):
        self.cell_type = {}
        self.nets = []
        self.paths = []
        self.checks = {}

    def read(self, path):
        instance = None
        celltype = None
        count = 0
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line:
                    continue
                count += 1
                if line.startswith("(INTERCONNECT"):
                    match = INTERCONNECT.match(line)
                    if not match:
                        raise SdfError(f"{path}:{number}: cannot parse: {line}")
                    low, high = triple(match.groups()[2:])
                    self.nets.append((split_pin(match.group(1)), split_pin(match.group(2)), low, high))
                elif line.startswith("(IOPATH"):
                    match = IOPATH.match(line)
                    if not match:
                        raise SdfError(f"{path}:{number}: cannot parse: {line}")
                    source = match.group(1)
                    if source.startswith("("):
                        source = source[1:-1].split()[1]
                    low, high = triple(match.groups()[2:])
                    self.paths.append((instance, source, match.group(2), low, high))
                elif line.startswith("(SETUPHOLD"):
                    match = SETUPHOLD.match(line)
                    if not match:
                        raise SdfError(f"{path}:{number}: cannot parse: {line}")
                    if match.group(3) != "posedge":
                        raise SdfError(f"{path}:{number}: falling clock edge not handled: {line}")
                    setup = triple(match.groups()[4:7])[1]
                    hold = triple(match.groups()[7:10])[1]
                    key = (instance, match.group(2), match.group(4))
                    before = self.checks.get(key, (setup, hold))
                    self.checks[key] = (max(setup, before[0]), max(hold, before[1]))
                elif line.startswith("(CELLTYPE"):
                    match = CELLTYPE.match(line)
                    if not match:
                        raise SdfError(f"{path}:{number}: cannot parse: {line}")
                    celltype = match.group(1)
                elif line.startswith("(INSTANCE"):
                    match = INSTANCE.match(line)
                    if not match:
                        raise SdfError(f"{path}:{number}: cannot parse: {line}")
                    instance = unescape(match.group(1))
                    self.cell_type[instance] = celltype
                elif not STRUCTURE.match(line):
                    raise SdfError(f"{path}:{number}: unexpected line: {line}")
        if not self.nets or not self.checks:
            raise SdfError(f"{path}: no interconnect or no timing checks ({count} lines)")


def analyse(graph, skew):
    # Clock pins: the reference pin of every check, and clock-named pins
    clock_pins = set()
    for instance, _, clock in graph.checks:
        clock_pins.add((instance, clock))
    for instance, source, _, _, _ in graph.paths:
        if CLOCK_PIN.match(source) and graph.cell_type.get(instance) not in ("DCCA",):
            clock_pins.add((instance, source))

    # Clock of every clock pin, from the net that drives it
    clock_of = {}
    clock_delay = {}
    for (driver, pin), sink, low, high in graph.nets:
        if sink in clock_pins:
            clock_of[sink] = clock_name(driver + "/" + pin)
            clock_delay[sink] = (low, high)

    # Number the pins and build the combinational graph
    index = {}

    def node(key):
        if key not in index:
            index[key] = len(index)
        return index[key]

    edges = defaultdict(list)
    launches = []
    for driver, sink, low, high in graph.nets:
        if sink in clock_pins:
            continue
        edges[node(driver)].append((node(sink), low, high))
    for instance, source, target, low, high in graph.paths:
        if (instance, source) in clock_pins:
            clock = clock_of.get((instance, source))
            if clock is None or clock in CONSTANT:
                continue
            clock_low, clock_high = clock_delay[(instance, source)]
            launches.append((node((instance, target)), clock, clock_low + low, clock_high + high,
                             instance))
        else:
            edges[node((instance, source))].append((node((instance, target)), low, high))
    names = [None] * len(index)
    for key, number in index.items():
        names[number] = key

    # Order the graph; a loop leaves pins unordered
    indegree = [0] * len(index)
    for source in edges:
        for target, _, _ in edges[source]:
            indegree[target] += 1
    queue = deque(number for number in range(len(index)) if indegree[number] == 0)
    order = []
    while queue:
        number = queue.popleft()
        order.append(number)
        for target, _, _ in edges.get(number, ()):
            indegree[target] -= 1
            if indegree[target] == 0:
                queue.append(target)
    if len(order) != len(index):
        stuck = [names[number] for number in range(len(index)) if indegree[number] > 0][:5]
        raise SdfError(f"combinational loop through {len(index) - len(order)} pins, e.g. {stuck}")

    # Earliest and latest arrival per launching clock, with the start of each
    early = [None] * len(index)
    late = [None] * len(index)
    for number, clock, low, high, instance in launches:
        early[number] = early[number] or {}
        late[number] = late[number] or {}
        if clock not in early[number] or low < early[number][clock][0]:
            early[number][clock] = (low, None, instance)
        if clock not in late[number] or high > late[number][clock][0]:
            late[number][clock] = (high, None, instance)
    for number in order:
        if early[number] is None:
            continue
        for target, low, high in edges.get(number, ()):
            if early[target] is None:
                early[target] = {}
                late[target] = {}
            for clock, (arrival, _, start) in early[number].items():
                value = arrival + low
                if clock not in early[target] or value < early[target][clock][0]:
                    early[target][clock] = (value, number, start)
            for clock, (arrival, _, start) in late[number].items():
                value = arrival + high
                if clock not in late[target] or value > late[target][clock][0]:
                    late[target][clock] = (value, number, start)

    def trace(table, number, clock):
        steps = []
        while number is not None:
            steps.append("/".join(names[number]))
            number = table[number][clock][1]
        return list(reversed(steps))

    # Evaluate every check
    hold = {}
    setup = {}
    crossings = []
    skipped = {"constant or unknown clock": 0, "no launching path": 0}
    for (instance, data, clock_pin), (setup_time, hold_time) in graph.checks.items():
        key = (instance, data)
        capture = clock_of.get((instance, clock_pin))
        if capture is None or capture in CONSTANT:
            skipped["constant or unknown clock"] += 1
            continue
        number = index.get(key)
        if number is None or early[number] is None:
            skipped["no launching path"] += 1
            continue
        capture_low, capture_high = clock_delay[(instance, clock_pin)]
        for launch, (arrival, _, start) in early[number].items():
            late_arrival, _, late_start = late[number][launch]
            if launch == capture:
                slack = arrival - (capture_high + hold_time + skew)
                if capture not in hold or slack < hold[capture][0]:
                    hold[capture] = (slack, trace(early, number, launch), start, f"{instance}/{data}")
                counts = hold.setdefault(("count", capture), [0] * (len(BANDS) + 1))
                counts[0] += 1
                for band, limit in enumerate(BANDS, 1):
                    if slack < limit:
                        counts[band] += 1
                need = late_arrival + setup_time - capture_low
                if capture not in setup or need > setup[capture][0]:
                    setup[capture] = (need, late_start, f"{instance}/{data}")
                setup.setdefault(("all", capture), []).append((need, late_start, f"{instance}/{data}"))
            else:
                crossings.append((launch, capture, late_arrival + setup_time - capture_low,
                                  late_start, f"{instance}/{data}"))
    return hold, setup, crossings, skipped


def log_clocks(path):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            if "Max frequency for clock" in line:
                match = CLOCK_LOG.search(line)
                if not match:
                    raise SdfError(f"{path}: cannot parse: {line.strip()}")
                clocks[clock_name(match.group(1).replace("$glbnet$", "$gbuf$"))] = (
                    float(match.group(2)), float(match.group(4)))
    if not clocks:
        raise SdfError(f"{path}: no clock report found")
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdf")
    parser.add_argument("--log", required=True, help="nextpnr routing log with the clock targets")
    parser.add_argument("--skew", type=float, default=0.0, help="clock skew allowance in ps")
    parser.add_argument("--paths", type=int, default=0, help="longest setup paths to list per clock")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="largest setup difference to the log, percent")
    args = parser.parse_args()

    graph = Graph()
    print(f"sdf_timing: reading {args.sdf}")
    graph.read(args.sdf)
    print(f"sdf_timing: {len(graph.cell_type)} cells, {len(graph.nets)} net arcs, "
          f"{len(graph.paths)} cell arcs, {len(graph.checks)} checks")
    hold, setup, crossings, skipped = analyse(graph, args.skew)

    reported = log_clocks(args.log)
    failed = False

    # Hold inside every clock
    print(f"\nHold, with {args.skew:.0f} ps of clock skew allowed")
    bands = "".join(f"{'<' + str(limit):>7s}" for limit in BANDS)
    print(f"  {'clock':12s} {'checks':>7s}{bands} {'worst ps':>9s}  worst path")
    for clock in sorted(name for name in hold if isinstance(name, str)):
        slack, steps, start, end = hold[clock]
        counts = hold[("count", clock)]
        failed |= counts[1] > 0
        print(f"  {clock:12s} {counts[0]:7d}" + "".join(f"{count:7d}" for count in counts[1:])
              + f" {slack:9.0f}  {' -> '.join(steps)}")
    for clock in sorted(set(reported) - set(hold)):
        print(f"  {clock}: in the log but without a hold check here")
        failed = True

    # Setup of the same graph against nextpnr's own figures
    print("\nSetup from the same graph against the routing log")
    for clock, (fmax, target) in sorted(reported.items()):
        if clock not in setup:
            print(f"  {clock}: in the log but without a checked path here")
            failed = True
            continue
        own = 1e6 / setup[clock][0]
        difference = 100.0 * (own - fmax) / fmax
        bad = abs(difference) > args.tolerance
        failed |= bad
        print(f"  {clock:12s} log {fmax:8.2f} MHz, here {own:8.2f} MHz ({difference:+.2f}%)"
              f"{'  DIFFERS' if bad else ''}")
    for clock in sorted(name for name in set(setup) - set(reported) if isinstance(name, str)):
        print(f"  {clock}: checked here, not in the log")
    if args.paths:
        for clock in sorted(reported):
            print(f"\nLongest setup paths of {clock}")
            for need, start, end in sorted(setup.get(("all", clock), []), reverse=True)[:args.paths]:
                print(f"  {need:6.0f} ps  {start} -> {end}")

    # Crossings against the shorter of the two periods
    pairs = defaultdict(list)
    for launch, capture, delay, start, end in crossings:
        pairs[(launch, capture)].append((delay, start, end))
    print(f"\nCrossings: {len(crossings)} checked pins, {len(pairs)} clock pairs, "
          f"bound min(T_src, T_dst)")
    print(f"  {'from':12s} {'to':12s} {'pins':>5s} {'over':>5s} {'latest ps':>10s} {'bound ps':>9s}  latest path")
    for (launch, capture), items in sorted(pairs.items()):
        if launch not in reported or capture not in reported:
            print(f"  {launch} -> {capture}: clock without a target in the log")
            failed = True
            continue
        bound = 1e6 / max(reported[launch][1], reported[capture][1])
        over = sum(1 for delay, _, _ in items if delay >= bound)
        failed |= over > 0
        delay, start, end = max(items)
        print(f"  {launch:12s} {capture:12s} {len(items):5d} {over:5d} {delay:10.0f} {bound:9.0f}  "
              f"{start} -> {end}")

    print("\nChecks not timed: " + ", ".join(f"{count} with {reason}" for reason, count in skipped.items()))
    print(f"\nsdf_timing: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, SdfError) as error:
        print(f"sdf_timing: {error}")
        sys.exit(1)
