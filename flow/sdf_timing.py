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
import json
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
CARRY_PINS = {"FCI", "FCO"}
RAM_PINS = {f"WAD{bit}" for bit in range(4)} | {"WD", "WDI", "WRE", "WCK"}
RAM_TYPES = {"TRELLIS_RAMW", "TRELLIS_DPR16X4"}
EBR_TYPES = {"DP16KD", "PDPW16KD"}
DSP_TYPES = {"MULT18X18D", "ALU54B"}
IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "IDDRX1F", "IDDRX2F", "ODDRX1F"}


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


def analyse(graph, skew, hold_paths=10):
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

    def trace_numbers(table, number, clock):
        steps = []
        while number is not None:
            steps.append(number)
            number = table[number][clock][1]
        return list(reversed(steps))

    def trace(table, number, clock):
        return ["/".join(names[step]) for step in trace_numbers(table, number, clock)]

    # Evaluate every check
    hold = {}
    hold_checks = defaultdict(list)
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
                hold_checks[capture].append((slack, number, start, instance))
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
    # Trace the worst hold paths of every clock
    worst_hold = {}
    for clock, items in hold_checks.items():
        worst_hold[clock] = [(slack, [names[step] for step in trace_numbers(early, number, clock)], start, end)
                             for slack, number, start, end in sorted(items, key=lambda item: item[0])[:hold_paths]]
    return hold, setup, crossings, skipped, worst_hold


class Netlist:
    """Net names and sites of the cells, from the routed design that nextpnr writes"""

    def __init__(self, path):
        with open(path) as handle:
            try:
                design = json.load(handle)
            except ValueError as error:
                raise SdfError(f"{path}: not a JSON design ({error})")
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise SdfError(f"{path}: expected one module, found {len(modules)}")
        module = next(iter(modules.values()))
        names = {}
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                # Prefer a name that synthesis kept visible, then the shorter one
                key = (net.get("hide_name", 0), len(name), name)
                if bit not in names or key < names[bit]:
                    names[bit] = key
        self.net = {}
        self.site = {}
        for name, cell in module.get("cells", {}).items():
            self.site[name] = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            for port, bits in cell.get("connections", {}).items():
                if len(bits) == 1 and bits[0] in names:
                    self.net[(name, port)] = names[bits[0]][2]
        if not self.site:
            raise SdfError(f"{path}: no cells")

    def slice_of(self, cell):
        """Tile and slice of a placed cell, as X10/Y20/SLICEA"""
        site = self.site.get(cell, "")
        return site.split(".")[0] if "/SLICE" in site else None


def carry_cells(graph):
    return {instance for instance, source, target, _, _ in graph.paths
            if source in CARRY_PINS or target in CARRY_PINS}


def ram_cells(graph):
    cells = {instance for instance, kind in graph.cell_type.items() if kind in RAM_TYPES}
    cells |= {instance for instance, source, _, _, _ in graph.paths if source in RAM_PINS}
    return cells


def structure(graph, steps, start, end, carry, ram, netlist):
    """Kind of structure that a hold path runs through"""
    start_type = graph.cell_type.get(start)
    end_type = graph.cell_type.get(end)
    between = []
    for instance, _ in steps[1:-1]:
        if instance not in (start, end) and instance not in between:
            between.append(instance)
    if start_type in EBR_TYPES:
        return "from an EBR output, through logic" if between else "from an EBR output, direct"
    if end_type in EBR_TYPES:
        return "into an EBR input"
    if start_type in DSP_TYPES or end_type in DSP_TYPES:
        return "multiplier register"
    if start_type in IO_TYPES or end_type in IO_TYPES:
        return "I/O register"
    if steps[-1][1] in RAM_PINS or any(graph.cell_type.get(instance) in RAM_TYPES for instance in between):
        return "into a distributed RAM write port"
    if any(instance in ram for instance in between) or start in ram:
        return "distributed RAM read"
    if any(instance in carry for instance in between):
        return f"carry chain, {len(between)} cell{'s' if len(between) > 1 else ''}"
    if not between:
        if netlist is not None:
            here, there = netlist.slice_of(start), netlist.slice_of(end)
            if here and here == there:
                return "flop to flop, one slice"
            if here and there and here.rsplit("/", 1)[0] == there.rsplit("/", 1)[0]:
                return "flop to flop, one tile"
            if here and there:
                return "flop to flop, across tiles"
        return "flop to flop, direct"
    return f"through {len(between)} LUT{'s' if len(between) > 1 else ''}"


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
    parser.add_argument("--hold-paths", type=int, default=10, help="worst hold paths to list per clock")
    parser.add_argument("--route-bound", action="append", default=[], metavar="PREFIX:PS",
                        help="bound in ps of every crossing path from cells whose name starts with PREFIX")
    parser.add_argument("--netlist", help="routed design that nextpnr wrote, for net names and slices")
    args = parser.parse_args()

    graph = Graph()
    print(f"sdf_timing: reading {args.sdf}")
    graph.read(args.sdf)
    print(f"sdf_timing: {len(graph.cell_type)} cells, {len(graph.nets)} net arcs, "
          f"{len(graph.paths)} cell arcs, {len(graph.checks)} checks")
    hold, setup, crossings, skipped, worst_hold = analyse(graph, args.skew, args.hold_paths)
    netlist = None
    if args.netlist:
        print(f"sdf_timing: reading {args.netlist}")
        netlist = Netlist(args.netlist)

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

    # Worst hold paths of every clock, with the structure they run through
    carry = carry_cells(graph)
    ram = ram_cells(graph)
    for clock in sorted(worst_hold):
        print(f"\nWorst hold paths of {clock}, slack after {args.skew:.0f} ps of skew")
        print(f"  {'slack ps':>8s}  {'start (type)':s} -> {'end (type)':s}, net, structure")
        for slack, steps, start, end in worst_hold[clock]:
            driver = steps[0]
            net = netlist.net.get(driver) if netlist is not None else None
            net = net or "/".join(driver)
            kind = structure(graph, steps, start, end, carry, ram, netlist)
            print(f"  {slack:8.0f}  {start} ({graph.cell_type.get(start)}) -> "
                  f"{end}/{steps[-1][1]} ({graph.cell_type.get(end)}), net {net}, {kind}")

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

    # Crossings whose route sets a measured figure, against their own bounds
    if args.route_bound:
        print("\nCrossings with a route bound of their own")
        print(f"  {'launching cells':34s} {'pins':>5s} {'over':>5s} {'latest ps':>10s} {'bound ps':>9s}  latest path")
    for text in args.route_bound:
        prefix, _, bound = text.rpartition(":")
        bound = float(bound)
        items = [(delay, start, end) for _, _, delay, start, end in crossings if start.startswith(prefix)]
        if not items:
            print(f"  {prefix}: no crossing path starts here")
            failed = True
            continue
        over = sum(1 for delay, _, _ in items if delay >= bound)
        failed |= over > 0
        delay, start, end = max(items)
        print(f"  {prefix:34s} {len(items):5d} {over:5d} {delay:10.0f} {bound:9.0f}  {start} -> {end}")

    print("\nChecks not timed: " + ", ".join(f"{count} with {reason}" for reason, count in skipped.items()))
    print(f"\nsdf_timing: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, SdfError) as error:
        print(f"sdf_timing: {error}")
        sys.exit(1)
