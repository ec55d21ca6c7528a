#!/usr/bin/env python3
"""Check of the registers that a reset of another domain reaches, on a synthesized netlist"""

import argparse
import re
import sys
from collections import defaultdict

from crossing_check import Analysis, Netlist, NetlistError

# Hits that are safe by design: pattern on the register's name, the input kind
# (enable, clear or data) and the reason. The full-size netlist needs none.
SAFE = []

INPUT_KINDS = {"CE": "enable", "LSR": "clear", "DI": "data", "M": "data"}

# Memories and multiplier registers: inputs by the prefix of their port name
MEMORY_KINDS = (("WE", "enable"), ("WRE", "enable"), ("CE", "enable"), ("OCE", "enable"), ("RST", "clear"))


MEMORY_INDEX = r"([.]\d+)+$"


def is_async(cell):
    return str(cell.get("parameters", {}).get("SRMODE", "LSR_OVER_CE")).strip() == "ASYNC"


def bus_name(label):
    """A register's name without its bit, also where synthesis named the cell after one bit"""
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "_TRELLIS_FF_Q", re.sub(r"\[\d+\]", "", label))


class ResetReach:
    def __init__(self, netlist):
        self.netlist = netlist
        self.analysis = Analysis(netlist)
        self.analysis.classify()
        self.analysis.hierarchy()
        self.flip_flops = [name for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_FF"]
        self.clock = {name: self.analysis.launch[(name, "Q")] for name in self.flip_flops}
        self.cleared = defaultdict(dict)
        self.relays = {}

    def clock_name(self, cell):
        return self.analysis.clock_name[self.clock[cell]]

    def name(self, cell):
        if self.netlist.cells[cell]["type"] != "TRELLIS_FF":
            return f"{re.sub(MEMORY_INDEX, '', cell)} ({self.netlist.cells[cell]['type']})"
        # A register that synthesis renamed goes by its source line alone, since its scope is only a guess
        name = self.analysis.describe(cell, "Q", None)
        return re.sub(r"^.* (register at \S+)$", r"\1", name) if " register at " in name else name

    def is_reset_sync(self, cell):
        return self.analysis.cell_module.get(cell) == "reset_sync"

    def lsr_sources(self, cell):
        bit = self.netlist.pin(cell, "LSR")
        if bit is None or isinstance(bit, str):
            return []
        return [source for source, port, _ in self.analysis.sources(bit)
                if port == "Q" and source in self.clock]

    # Flip-flops that a reset of another domain clears asynchronously. Each is
    # keyed by the reset synchronizer of the other clock that starts the reset.
    def find_cleared(self):
        asynchronous = [name for name in self.flip_flops if is_async(self.netlist.cells[name])]
        sources = {name: self.lsr_sources(name) for name in asynchronous}

        # Seed with the flip-flops whose clear comes from another clock's reset synchronizer
        for cell in asynchronous:
            for source in sources[cell]:
                if self.is_reset_sync(source) and self.clock[source] != self.clock[cell]:
                    self.cleared[cell][source] = source

        # Follow clears that come from flip-flops already cleared
        changed = True
        while changed:
            changed = False
            for cell in asynchronous:
                for source in sources[cell]:
                    if self.clock[source] != self.clock[cell]:
                        continue
                    for origin in self.cleared.get(source, {}):
                        if origin not in self.cleared[cell]:
                            self.cleared[cell][origin] = source
                            changed = True

        # Name each reset by the synchronizer that brings it into its clock, by the stage with the best name
        rank = {}
        for cell, origins in sorted(self.cleared.items()):
            for origin, source in origins.items():
                key = (origin, self.clock[cell])
                name = self.synchronizer_name(cell)
                score = (source == origin, self.netlist.pin(cell, "Q") in self.outputs, "register" not in name)
                if key not in rank or score > rank[key]:
                    rank[key] = score
                    self.relays[key] = cell

    @property
    def outputs(self):
        """Output bits of reset synchronizers, named rst_out"""
        if not hasattr(self, "_outputs"):
            self._outputs = {bit for bit, names in self.netlist.names.items()
                             if any(public and label.endswith(".rst_out") for public, _, label, _ in names)}
        return self._outputs

    def synchronizer_name(self, cell):
        """The reset_sync instance of a flip-flop, from the names of its output"""
        names = sorted(label for public, _, label, _ in self.netlist.names.get(self.netlist.pin(cell, "Q"), [])
                       if public)
        for suffix in (".rst_out", ".chain"):
            found = [label.split(suffix)[0] for label in names if label.endswith(suffix) or suffix + "[" in label]
            if found:
                return found[0]
        return bus_name(self.name(cell))

    def reset_label(self, origin, clock):
        relay = self.relays[(origin, clock)]
        return (f"{self.synchronizer_name(origin)} ({self.clock_name(origin)}) through "
                f"{self.synchronizer_name(relay)} ({self.analysis.clock_name[clock]})")

    def path(self, bit, target):
        """Named nets from a flip-flop output to a bit, through combinational cells"""
        netlist = self.netlist
        previous = {bit: None}
        queue = [bit]
        found = None
        while queue and found is None:
            current = queue.pop(0)
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "port":
                continue
            cell, port, _ = driver
            if cell == target and port == "Q":
                found = current
                break
            if (cell, port) in self.analysis.launch:
                continue
            for source in self.analysis.comb.get(cell, {}).get(port, ()):
                for item in netlist.cells[cell]["connections"].get(source, []):
                    if not isinstance(item, str) and item not in previous:
                        previous[item] = current
                        queue.append(item)
        steps = []
        while found is not None:
            names = netlist.names.get(found, [])
            if names and names[0][0]:
                steps.append(names[0][2])
            found = previous[found]
        return steps

    def is_first_stage(self, cell, source):
        """A synchronizer's first stage fed straight from the flip-flop"""
        driver = self.netlist.driver.get(self.netlist.pin(cell, "DI"))
        return self.analysis.is_marked(cell) and driver is not None and driver[0] == source

    # Registers of the same clock that the reset does not clear, reached from one that it does
    def find_hits(self):
        hits = []
        for cell in self.flip_flops:
            connections = self.netlist.cells[cell]["connections"]
            for port, kind in INPUT_KINDS.items():
                if port == "LSR" and is_async(self.netlist.cells[cell]):
                    continue
                if port == "CE" and (cell, "CE") not in self.analysis.capture:
                    continue
                for bit in connections.get(port, []):
                    if isinstance(bit, str):
                        continue
                    for source, source_port, clock in self.analysis.sources(bit):
                        if source_port != "Q" or clock != self.clock[cell] or source not in self.cleared:
                            continue
                        for origin in self.cleared[source]:
                            if origin in self.cleared.get(cell, {}):
                                continue
                            if kind == "data" and self.is_first_stage(cell, source):
                                continue
                            hits.append((cell, port, kind, source, origin, bit))

        # Write ports of memories and registered multiplier inputs, which no reset clears
        for (cell, port), clock in sorted(self.analysis.capture.items()):
            if self.netlist.cells[cell]["type"] == "TRELLIS_FF":
                continue
            kind = next((kind for prefix, kind in MEMORY_KINDS if port.startswith(prefix)), "data")
            for bit in self.netlist.cells[cell]["connections"].get(port, []):
                if isinstance(bit, str):
                    continue
                for source, source_port, source_clock in self.analysis.sources(bit):
                    if source_port == "Q" and source_clock == clock and source in self.cleared:
                        for origin in self.cleared[source]:
                            hits.append((cell, port, kind, source, origin, bit))
        return hits


def safe_reason(register, kind):
    for pattern, safe_kind, reason in SAFE:
        if safe_kind == kind and re.search(pattern, register):
            return reason
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", default="build/synth/pim_top.json")
    args = parser.parse_args(argv)

    print(f"reset_crossing_check: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    reach = ResetReach(netlist)
    if reach.analysis.unparsed:
        for kind, count in sorted(reach.analysis.unparsed.items()):
            print(f"reset_crossing_check: cell type not handled: {kind} ({count} cells)")
        print("reset_crossing_check: FAIL")
        return 1
    print(f"reset_crossing_check: {len(reach.flip_flops)} flip-flops, "
          f"{sum(1 for name in reach.flip_flops if is_async(netlist.cells[name]))} with an asynchronous clear")

    # List every reset of another domain and the flip-flops it clears
    reach.find_cleared()
    groups = defaultdict(lambda: defaultdict(int))
    for cell, origins in reach.cleared.items():
        for origin in origins:
            groups[(origin, reach.clock[cell])][bus_name(reach.name(cell))] += 1
    print(f"\nResets of another domain: {len(groups)}")
    for (origin, clock), registers in sorted(groups.items(), key=lambda item: reach.reset_label(*item[0])):
        print(f"  {reach.reset_label(origin, clock)}: clears {sum(registers.values())} flip-flops")
        for register, count in sorted(registers.items()):
            print(f"    {register} ({count})")

    # Group the hits by register, input and source
    hits = reach.find_hits()
    grouped = {}
    for cell, port, kind, source, origin, bit in hits:
        clock = reach.clock.get(cell) or reach.analysis.capture[(cell, port)]
        key = (bus_name(reach.name(cell)), kind, bus_name(reach.name(source)), origin, clock)
        if key not in grouped:
            grouped[key] = [set(), cell, source, bit]
        grouped[key][0].add(cell)

    failures = 0
    listed = 0
    print(f"\nRegisters reached from a flip-flop that such a reset clears, not cleared by it: "
          f"{len({key[0] for key in grouped})} registers, {len({hit[0] for hit in hits})} flip-flops")
    for key in sorted(grouped, key=lambda item: (item[1] != "enable", item[1], item[0], item[2])):
        register, kind, source, origin, clock = key
        cells, cell, source_cell, bit = grouped[key]
        steps = reach.path(bit, source_cell)
        reason = safe_reason(register, kind)
        verdict = f"safe: {reason}" if reason else "FAIL"
        if reason:
            listed += 1
        else:
            failures += 1
        print(f"  {verdict}: {kind} of {register} ({len(cells)} cells) from {source}, "
              f"cleared by {reach.reset_label(origin, clock)}")
        print(f"    path: {' -> '.join(steps) if steps else 'direct'} -> {register} {kind}"
              f" (cells {source_cell} to {cell})")

    # Show listed hits that this netlist does not have, which waive nothing
    unused = [(pattern, kind) for pattern, kind, _ in SAFE
              if not any(re.search(pattern, key[0]) and key[1] == kind for key in grouped)]
    for pattern, kind in unused:
        print(f"  listed safe {kind} of {pattern} is not in this netlist")

    print(f"\nreset_crossing_check: {failures} unlisted, {listed} listed safe, {len(unused)} listed not found")
    failed = failures > 0
    print(f"reset_crossing_check: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"reset_crossing_check: {error}")
        print("reset_crossing_check: FAIL")
        sys.exit(1)
