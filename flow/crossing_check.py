#!/usr/bin/env python3
"""Clock crossing structure check of a synthesized netlist"""

import argparse
import json
import pathlib
import re
import sys
from collections import Counter, defaultdict

# Combinational cells: output port and the input ports that reach it
LUT_INPUTS = ("A", "B", "C", "D")
CARRY_ARCS = {
    "S0": ("A0", "B0", "C0", "D0", "CIN"),
    "S1": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
    "COUT": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
}
COMBINATIONAL = {
    "LUT4": {"Z": LUT_INPUTS},
    "CCU2C": CARRY_ARCS,
    "PFUMX": {"Z": ("ALUT", "BLUT", "C0")},
    "L6MUX21": {"Z": ("D0", "D1", "SD")},
    "DCCA": {"CLKO": ("CLKI", "CE")},
    "DELAYF": {"Z": ("A",)},
    "DELAYG": {"Z": ("A",)},
    "$_TBUF_": {"Y": ("A", "E")},
}

# Clock buffers that a clock is traced through
CLOCK_BUFFERS = {"DCCA": "CLKI"}

# Clock generators: output ports that start a clock
CLOCK_SOURCES = {
    "EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"),
    "ECLKSYNCB": ("ECLKO",),
    "CLKDIVF": ("CDIVX",),
    "OSCG": ("OSC",),
}

# Gearing hard blocks: control inputs that another clock may drive, and the
# clock input that they act on
GEARING = {
    "ECLKSYNCB": ("ECLKI", ("STOP",)),
    "CLKDIVF": ("CLKI", ("RST", "ALIGNWD")),
    "IDDRX2F": ("SCLK", ("RST", "ALIGNWD")),
}

# Cells whose inputs are not timed against any clock here
UNTIMED_SINKS = {"EHXPLLL"}

LIBRARY_SYNCHRONIZERS = {"sync_bits", "reset_sync"}
HELD_DATA = {"settings_sync", "capture_handshake", "cbus_bridge"}
FIFO = "async_fifo"


class NetlistError(Exception):
    pass


def source_module(attributes):
    """File stem of the first design source named in a src attribute"""
    for location in str(attributes.get("src", "")).split("|"):
        path = re.sub(r":[\d.\-]+$", "", location)
        if path and "/share/yosys/" not in path:
            return pathlib.PurePath(path).stem
    return None


def is_set(value):
    text = str(value).strip()
    return text not in ("", "0") and set(text) <= {"0", "1"} and int(text, 2) != 0 or text.lower() == "true"


def scope_of(hdlname):
    return tuple(hdlname.split(" ")[:-1])


class Netlist:
    def __init__(self, path):
        try:
            data = json.loads(pathlib.Path(path).read_text())
        except FileNotFoundError:
            raise NetlistError(f"{path}: netlist not found")
        except (OSError, json.JSONDecodeError) as error:
            raise NetlistError(f"{path}: cannot read: {error}")
        modules = data.get("modules", {})
        tops = [name for name, module in modules.items() if is_set(module.get("attributes", {}).get("top", "0"))]
        if len(tops) != 1:
            raise NetlistError(f"{path}: expected one top module, found {len(tops)}")
        self.top = tops[0]
        module = modules[self.top]
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})
        self.netnames = module.get("netnames", {})
        if not self.cells:
            raise NetlistError(f"{path}: top module {self.top} has no cells")
        hierarchical = [name for name, cell in self.cells.items() if cell["type"] in modules
                        and not modules[cell["type"]].get("attributes", {}).get("blackbox")]
        if hierarchical:
            raise NetlistError(f"{path}: not flattened, e.g. {hierarchical[0]}")

        # Drivers and loads of every bit
        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise NetlistError(f"cell {name} ({cell['type']}) has no direction for port {port}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction in ("output", "inout"):
                        self.driver[bit] = (name, port, index)
                    if direction in ("input", "inout"):
                        self.loads[bit].append((name, port, index))

        # Names of every bit: HDL names, deepest first, then names that
        # synthesis made up from a neighbouring net
        self.names = defaultdict(list)
        self.marked = set()
        for name, net in self.netnames.items():
            if name.startswith("$"):
                continue
            attributes = net.get("attributes", {})
            hdlname = attributes.get("hdlname")
            public = hdlname is not None
            if not public:
                hdlname = name.replace(".", " ")
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names[bit].append((public, len(hdlname.split(" ")), label, scope_of(hdlname)))
                if is_set(attributes.get("async_reg", "")):
                    self.marked.add(bit)
        for bit in self.names:
            self.names[bit].sort(key=lambda item: (not item[0], -item[1], item[2]))

    def pin(self, cell, port, index=0):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[index] if index < len(bits) else None

    def bit_name(self, bit):
        names = self.names.get(bit)
        return names[0][2] if names else f"net {bit}"

    def scopes(self, bits, public):
        found = set()
        for bit in bits:
            found.update(scope for is_public, _, _, scope in self.names.get(bit, []) if is_public == public)
        return sorted(found, key=lambda scope: (-len(scope), scope))


class Analysis:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_name = {}
        self.scope_module = {}
        self.cell_scope = {}
        self.cell_module = {}
        self.clock_memo = {}
        self.enable_verdict = {}
        self.unparsed = Counter()

    # Clocks

    def trace_clock(self, bit):
        netlist = self.netlist
        seen = set()
        while True:
            if isinstance(bit, str) or bit is None:
                return None
            if bit in seen:
                raise NetlistError(f"clock loop through {netlist.bit_name(bit)}")
            seen.add(bit)
            driver = netlist.driver.get(bit)
            if driver is None:
                return None
            if driver[0] == "port":
                key = ("port", driver[1])
                self.clock_name.setdefault(key, driver[1])
                return key
            cell, port, _ = driver
            kind = netlist.cells[cell]["type"]
            if kind in CLOCK_BUFFERS and port == "CLKO":
                bit = netlist.pin(cell, CLOCK_BUFFERS[kind])
                continue
            key = (cell, port)
            if key not in self.clock_name:
                names = sorted(netlist.names.get(bit, []), key=lambda item: (not item[0], item[1], len(item[2])))
                self.clock_name[key] = names[0][2] if names else f"{cell}.{port}"
            return key

    def clock_of(self, cell, port):
        bit = self.netlist.pin(cell, port)
        if bit is None or isinstance(bit, str):
            return None
        clock = self.trace_clock(bit)
        if clock is None:
            raise NetlistError(f"clock pin {port} of {cell} cannot be traced to a source")
        return clock

    # Sequential cells: which clock launches each output and captures each input

    def classify(self):
        netlist = self.netlist
        self.launch = {}
        self.capture = {}
        self.comb = {}
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            parameters = cell.get("parameters", {})
            if kind == "TRELLIS_FF":
                clock = self.clock_of(name, "CLK")
                if clock is None:
                    raise NetlistError(f"flip-flop {name} has no clock")
                self.launch[(name, "Q")] = clock
                for port in ("DI", "M", "LSR"):
                    if port in connections:
                        self.capture[(name, port)] = clock
                if str(parameters.get("CEMUX", "CE")).strip() not in ("1", "0") and "CE" in connections:
                    self.capture[(name, "CE")] = clock
            elif kind == "DP16KD":
                clocks = {side: self.clock_of(name, "CLK" + side) for side in "AB"}
                wide = self.ebr_wide(cell)
                for port in connections:
                    side = self.ebr_side(port, wide)
                    if side is None or port.startswith("CLK"):
                        continue
                    if clocks[side] is None:
                        continue
                    if port.startswith("DO"):
                        self.launch[(name, port)] = clocks[side]
                    else:
                        self.capture[(name, port)] = clocks[side]
            elif kind == "TRELLIS_DPR16X4":
                clock = self.clock_of(name, "WCK")
                self.launch[(name, "DO")] = clock
                for port in ("DI", "WAD", "WRE"):
                    self.capture[(name, port)] = clock
                self.comb[name] = {"DO": ("RAD",)}
            elif kind == "MULT18X18D":
                self.classify_multiplier(name, cell)
            elif kind in ("IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"):
                # The pad side (D of an input, Q of an output) is timed by
                # the I/O budgets, not here
                clock = self.clock_of(name, "SCLK")
                for port, direction in cell["port_directions"].items():
                    if port in ("SCLK", "ECLK") or port not in connections:
                        continue
                    if kind.startswith("IDDR") and direction == "output":
                        self.launch[(name, port)] = clock
                    elif direction == "input" and not (kind.startswith("IDDR") and port == "D"):
                        self.capture[(name, port)] = clock
            elif kind in GEARING:
                clock_port, controls = GEARING[kind]
                clock = self.clock_of(name, clock_port)
                for port in controls:
                    if port in connections:
                        self.capture[(name, port)] = clock
            elif kind in CLOCK_SOURCES:
                continue
            elif kind in COMBINATIONAL:
                self.comb[name] = COMBINATIONAL[kind]
            elif kind in UNTIMED_SINKS or kind == "$scopeinfo":
                continue
            else:
                self.unparsed[kind] += 1

    @staticmethod
    def ebr_wide(cell):
        """A 36-bit DP16KD writes all data on port A and reads all on port B"""
        value = str(cell.get("parameters", {}).get("DATA_WIDTH_A", "18")).strip()
        return (int(value, 2) if len(value) > 8 and set(value) <= {"0", "1"} else int(value)) == 36

    @staticmethod
    def ebr_side(port, wide):
        match = re.match(r"^(DI|DO|AD|CE|OCE|CLK|WE|CS|RST)([AB])", port)
        if not match:
            return None
        if wide and match.group(1) in ("DI", "DO"):
            return "A" if match.group(1) == "DI" else "B"
        return match.group(2)

    def classify_multiplier(self, name, cell):
        parameters = cell.get("parameters", {})
        registers = {key: str(value).strip() for key, value in parameters.items()
                     if key.startswith("REG_") and key.endswith("_CLK")}
        used = sorted(set(value for value in registers.values() if value != "NONE"))
        inputs = [port for port, direction in cell["port_directions"].items()
                  if direction == "input" and re.match(r"^(A|B|C)\d+$|^SIGNED|^SOURCE", port)]
        outputs = [port for port, direction in cell["port_directions"].items() if direction == "output"]
        if not used:
            self.comb[name] = {port: tuple(inputs) for port in outputs}
            return
        if len(used) > 1:
            self.unparsed["MULT18X18D with registers on several clocks"] += 1
            return
        clock = self.clock_of(name, used[0])
        for port in inputs:
            self.capture[(name, port)] = clock
        for port in outputs:
            self.launch[(name, port)] = clock

    # Hierarchy: the scope and module of every sequential cell

    def hierarchy(self):
        netlist = self.netlist
        candidates = {}
        named = {}
        for name, cell in netlist.cells.items():
            self.cell_module[name] = source_module(cell.get("attributes", {}))

            # Reset and clock nets are shared by many instances, so their
            # names come last
            directions = cell.get("port_directions", {})
            groups = {"output": [], "data": [], "control": []}
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    groups["output"].extend(bits)
                elif re.match(r"^(CLK|WCK|LSR|RST|SCLK|ECLK)", port):
                    groups["control"].extend(bits)
                else:
                    groups["data"].extend(bits)
            named[name] = netlist.scopes(groups["output"], True)
            candidates[name] = named[name] + netlist.scopes(groups["data"], True) \
                + netlist.scopes(groups["output"] + groups["data"], False) + netlist.scopes(groups["control"], True)

        # A cell named in one scope only settles that scope's module. A cell
        # named in several (a register that drives a port of a deeper
        # instance) votes for its deepest scope only if none of them is
        # already known to hold its module.
        certain = defaultdict(Counter)
        for name, scopes in named.items():
            if self.cell_module[name] and len(scopes) == 1:
                certain[scopes[0]][self.cell_module[name]] += 1
        for scope, counter in certain.items():
            self.scope_module[scope] = counter.most_common(1)[0][0]
        uncertain = defaultdict(Counter)
        for name, scopes in named.items():
            module = self.cell_module[name]
            if module and len(scopes) > 1 and not any(self.scope_module.get(scope) == module for scope in scopes):
                unknown = [scope for scope in scopes if scope not in self.scope_module]
                if unknown:
                    uncertain[unknown[0]][module] += 1
        for scope, counter in uncertain.items():
            self.scope_module[scope] = counter.most_common(1)[0][0]

        # Take the deepest scope that holds the cell's own module. A register
        # that synthesis made without a source line takes the module of its
        # deepest name, and a mapped memory is named after the memory's path.
        for name, scopes in candidates.items():
            module = self.cell_module[name]
            if module is None and netlist.cells[name]["type"] in ("TRELLIS_DPR16X4", "DP16KD"):
                parts = tuple(name.split("."))
                chosen = next((parts[:depth] for depth in range(len(parts) - 1, 0, -1)
                               if parts[:depth] in self.scope_module), scopes[0] if scopes else ())
            elif module is None:
                chosen = scopes[0] if scopes else ()
                self.cell_module[name] = self.scope_module.get(chosen)
            else:
                chosen = next((scope for scope in scopes if self.scope_module.get(scope) == module),
                              scopes[0] if scopes else ())
            self.cell_scope[name] = chosen

    def enclosing(self, scope, modules):
        """Deepest scope at or above this one whose module is in modules"""
        for depth in range(len(scope), -1, -1):
            if self.scope_module.get(scope[:depth]) in modules:
                return scope[:depth]
        return None

    # Launching clocks that reach every bit through combinational cells

    def clocks_at(self, bit):
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        on_path = set()
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                launched, feeding = self.fan_in(current) or ((), ())
                result = set(launched)
                for item in feeding:
                    result |= self.clock_memo[item]
                self.clock_memo[current] = frozenset(result)
                on_path.discard(current)
                continue
            if current in self.clock_memo:
                continue
            if current in on_path:
                raise NetlistError(f"combinational loop through {self.netlist.bit_name(current)}")
            on_path.add(current)
            stack.append((current, True))
            inputs = self.fan_in(current)
            if inputs:
                stack.extend((item, False) for item in inputs[1] if item not in self.clock_memo)
        return self.clock_memo[bit]

    def fan_in(self, bit):
        """Clocks launched onto a bit and the bits that reach it combinationally"""
        if isinstance(bit, str) or bit is None:
            return None
        driver = self.netlist.driver.get(bit)
        if driver is None or driver[0] == "port":
            return None
        cell, port, _ = driver
        launched = set()
        if (cell, port) in self.launch:
            launched.add(self.launch[(cell, port)])
        feeding = []
        arcs = self.comb.get(cell, {})
        for source in arcs.get(port, ()):
            for item in self.netlist.cells[cell]["connections"].get(source, []):
                if not isinstance(item, str):
                    feeding.append(item)
        return launched, feeding

    def sources(self, bit):
        """Sequential outputs that reach a bit, as (cell, port, clock)"""
        found = []
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == "port":
                continue
            cell, port, _ = driver
            if (cell, port) in self.launch:
                found.append((cell, port, self.launch[(cell, port)]))
            for source in self.comb.get(cell, {}).get(port, ()):
                stack.extend(self.netlist.cells[cell]["connections"].get(source, []))
        return found

    # Structures

    def is_marked(self, cell):
        """A synchronizer register: async_reg on its output or a library synchronizer"""
        netlist = self.netlist
        if self.cell_module.get(cell) in LIBRARY_SYNCHRONIZERS:
            return True
        return netlist.pin(cell, "Q") in netlist.marked

    def synchronizer_problem(self, cell, source_cell):
        """Why a flip-flop that takes another clock is not a synchronizer first stage"""
        netlist = self.netlist
        clock = self.launch[(cell, "Q")]
        driver = netlist.driver.get(netlist.pin(cell, "DI"))
        while driver and driver[0] != "port" and netlist.cells[driver[0]]["type"] in CLOCK_BUFFERS:
            driver = netlist.driver.get(netlist.pin(driver[0], CLOCK_BUFFERS[netlist.cells[driver[0]]["type"]]))
        if driver is None or driver[0] == "port" or driver[0] != source_cell or \
                netlist.cells[source_cell]["type"] != "TRELLIS_FF":
            return "the first stage is fed through logic, not straight from a register"
        for port in ("CE", "M"):
            if (cell, port) in self.capture and self.foreign(cell, port, clock):
                return f"the first stage's {port} comes from another clock"
        loads = netlist.loads.get(netlist.pin(cell, "Q"), [])
        if not loads:
            return "the first stage drives nothing"
        for load, port, _ in loads:
            if netlist.cells[load]["type"] != "TRELLIS_FF" or port != "DI":
                return f"the first stage feeds logic ({netlist.cells[load]['type']} {load}), not a second stage"
            if self.launch.get((load, "Q")) != clock or not self.is_marked(load):
                return f"the first stage feeds {netlist.bit_name(netlist.pin(load, 'Q'))}, not a second stage"
        return None

    def is_synchronizer_output(self, cell):
        """A second or later stage: a marked flip-flop fed straight from a marked flip-flop"""
        netlist = self.netlist
        if netlist.cells[cell]["type"] != "TRELLIS_FF" or not self.is_marked(cell):
            return False
        driver = netlist.driver.get(netlist.pin(cell, "DI"))
        return bool(driver) and driver[0] != "port" and driver[1] == "Q" and self.is_marked(driver[0]) \
            and self.launch.get((driver[0], "Q")) == self.launch[(cell, "Q")]

    def foreign(self, cell, port, clock):
        found = set()
        for bit in self.netlist.cells[cell]["connections"].get(port, []):
            found |= set(self.clocks_at(bit)) - {clock}
        return found

    def synchronizer_label(self, cell):
        scope = self.cell_scope.get(cell, ())
        module = self.scope_module.get(scope) or self.cell_module.get(cell) or "top"
        if module not in LIBRARY_SYNCHRONIZERS:
            return f"{module} synchronizer"
        parent = self.enclosing(scope[:-1], {FIFO, "gray_count_sync"} | HELD_DATA) if scope else None
        return f"{self.scope_module[parent]} synchronizer" if parent is not None else module

    def run(self):
        netlist = self.netlist
        self.classify()
        self.hierarchy()
        crossings = defaultdict(set)
        failures = []

        for (cell, port), clock in sorted(self.capture.items()):
            kind = netlist.cells[cell]["type"]
            for index, bit in enumerate(netlist.cells[cell]["connections"].get(port, [])):
                others = set(self.clocks_at(bit)) - {clock}
                if not others:
                    continue
                for source_cell, source_port, source_clock in self.sources(bit):
                    if source_clock == clock:
                        continue
                    verdict = self.judge(cell, kind, port, clock, source_cell)
                    key = (self.clock_name[source_clock], self.clock_name[clock])
                    if verdict[0]:
                        crossings[key + (verdict[1],)].add((cell, port, index))
                    else:
                        crossings[key + ("UNLISTED",)].add((cell, port, index))
                        failures.append((key, self.describe(cell, port, index),
                                         self.describe(source_cell, source_port, None), verdict[1]))

        # Dual-clock EBR, which has no path from its write port to its read port
        for name, cell in netlist.cells.items():
            if cell["type"] != "DP16KD":
                continue
            clocks = [self.clock_of(name, "CLK" + side) for side in "AB"]
            if None in clocks or clocks[0] == clocks[1]:
                continue
            writes = [side for side in "AB" if any(bit != "0" for bit in cell["connections"].get("WE" + side, []))]
            order = (1, 0) if writes == ["B"] and not self.ebr_wide(cell) else (0, 1)
            crossings[(self.clock_name[clocks[order[0]]], self.clock_name[clocks[order[1]]],
                       "dual-clock EBR, no path")].add((name, "", 0))
        return crossings, failures

    def judge(self, cell, kind, port, clock, source_cell):
        """(listed, structure or reason) for one source of one captured bit"""
        netlist = self.netlist
        scope = self.cell_scope.get(cell, ())
        module = self.cell_module.get(cell)
        source_scope = self.cell_scope.get(source_cell, ())

        if kind in GEARING:
            return True, "gearing hard block"

        if kind != "TRELLIS_FF":
            return False, f"{kind} input {port} takes another clock"

        if port == "LSR":
            if module == "reset_sync" and self.scope_module.get(scope) == "reset_sync":
                return True, "reset_sync"
            return False, "asynchronous reset from another clock, not through reset_sync"

        # Read of a dual-clock FIFO's storage, which its pointers guard. The
        # reading logic may use the word anywhere, as it would a register.
        fifo = self.enclosing(source_scope, {FIFO})
        if fifo is not None and netlist.cells[source_cell]["type"] == "TRELLIS_DPR16X4":
            address = set()
            for item in netlist.cells[source_cell]["connections"].get("RAD", []):
                address |= self.clocks_at(item)
            if address != {clock}:
                return False, "FIFO storage read on a clock other than its read address"
            return True, "async_fifo storage read"

        if port in ("CE", "M"):
            return False, f"flip-flop {port} input from another clock"

        # Synchronizer first stage
        if self.is_marked(cell):
            problem = self.synchronizer_problem(cell, source_cell)
            if problem:
                return False, problem
            return True, self.synchronizer_label(cell)

        # Held data: a register of the same crossing instance, loaded on an
        # enable that only the synchronized request drives
        crossing = self.enclosing(scope, HELD_DATA)
        if crossing is not None and self.scope_module.get(crossing) == module and \
                self.enclosing(source_scope, HELD_DATA) == crossing:
            if self.is_synchronizer_output(source_cell) or self.is_marked(source_cell):
                return False, "held-data register fed from a synchronizer of the other side"
            return self.judge_enable(cell, clock, module)

        return False, "no listed structure"

    def judge_enable(self, cell, clock, module):
        if cell not in self.enable_verdict:
            if (cell, "CE") not in self.capture:
                verdict = (False, "held-data register without an enable")
            elif self.foreign(cell, "CE", clock):
                names = ", ".join(sorted(self.clock_name[item] for item in self.foreign(cell, "CE", clock)))
                verdict = (False, f"held-data register enabled from another clock ({names})")
            elif not any(self.is_synchronizer_output(item[0])
                         for item in self.sources(self.netlist.pin(cell, "CE"))):
                verdict = (False, "held-data register enabled by logic that no synchronized request drives")
            else:
                verdict = (True, f"{module} held data")
            self.enable_verdict[cell] = verdict
        return self.enable_verdict[cell]

    def describe(self, cell, port, index):
        netlist = self.netlist
        kind = netlist.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            names = netlist.names.get(netlist.pin(cell, "Q"), [])
            own = [label for public, _, label, scope in names if public and scope == self.cell_scope.get(cell)]
            if own:
                return own[0]
            # Name a register that synthesis renamed by its source line
            sources = [location for location in str(netlist.cells[cell].get("attributes", {}).get("src", "")).split("|")
                       if location and "/share/yosys/" not in location]
            scope = ".".join(self.cell_scope.get(cell, ())) or netlist.top
            return f"{scope} register at {sources[0]}" if sources else f"{scope} register {cell}"
        if index is None:
            return f"{cell} ({kind} {port})"
        return f"{cell} ({kind} {port}[{index}])"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", default="build/synth/pim_top.json")
    parser.add_argument("--limit", type=int, default=40, help="unlisted crossings to print")
    args = parser.parse_args()

    print(f"crossing_check: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    types = Counter(cell["type"] for cell in netlist.cells.values())
    print(f"crossing_check: top {netlist.top}, {len(netlist.cells)} cells: "
          + ", ".join(f"{count} {kind}" for kind, count in types.most_common()))
    analysis = Analysis(netlist)
    crossings, failures = analysis.run()
    failed = False

    if analysis.unparsed:
        failed = True
        for kind, count in sorted(analysis.unparsed.items()):
            print(f"crossing_check: cell type not handled: {kind} ({count} cells)")

    clocks = sorted(set(analysis.clock_name.values()))
    print(f"crossing_check: {len(clocks)} clocks: {', '.join(clocks)}")

    # Table of every crossing
    print(f"\n  {'from':14s} {'to':14s} {'inputs':>6s}  structure")
    for (source, destination, structure), inputs in sorted(crossings.items()):
        print(f"  {source:14s} {destination:14s} {len(inputs):6d}  {structure}")
    if not crossings:
        print("  none")

    if failures:
        failed = True
        print(f"\nUnlisted crossings: {len(failures)} paths")
        for (source, destination), endpoint, start, reason in failures[:args.limit]:
            print(f"  {source} -> {destination}: {start} -> {endpoint}: {reason}")
        if len(failures) > args.limit:
            print(f"  ... {len(failures) - args.limit} more")

    print(f"\ncrossing_check: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"crossing_check: {error}")
        print("crossing_check: FAIL")
        sys.exit(1)
