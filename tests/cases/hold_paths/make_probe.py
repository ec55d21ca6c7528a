#!/usr/bin/env python3
"""Hold path probe: writes design.sdf, design_hold_fail.sdf and routed.json"""

import json
import pathlib

HERE = pathlib.Path(__file__).resolve().parent

# Clock nets, then data nets with their fastest and slowest delay in ps
CLOCKED = {
    "clk_a": ["sr0/CLK", "sr1/CLK", "sr2/CLK", "count/CLK", "sum/CLK", "ram/CLKA", "ram/CLKB", "ram_q/CLK",
              "phase/CLK", "write_address/CLK", "fifo$DPRAM_COMB0/WCK"],
    "clk_b": ["flag/CLK", "flag_q/CLK", "flag_sync/CLK"],
}
NETS = [
    ("sr0/Q", "sr1/M", (240, 260)), ("sr1/Q", "sr2/M", (280, 300)),
    ("count/Q", "adder/A", (210, 240)), ("carry_in/FCO", "adder/FCI", (0, 0)), ("adder/F", "sum/DI", (20, 30)),
    ("ram/DOA0", "ram_q/M", (190, 220)), ("phase/Q", "ram/ADB4", (74, 84)),
    ("write_address/Q", "fifo$RAMW_SLICE/C0", (308, 523)),
    ("fifo$RAMW_SLICE/WADO2", "fifo$DPRAM_COMB0/WAD2", (48, 68)),
    ("flag/Q", "gate/A", (230, 260)), ("gate/F", "flag_q/DI", (20, 30)),
    ("sr2/Q", "flag_sync/M", (900, 1100)),
]
FAILING_NET = ("sr0/Q", "sr1/M", (150, 160))

# Sites and net names of the placed design
SITES = {
    "sr0": ("X10/Y20/SLICEA.FF0", {"Q": 2}), "sr1": ("X10/Y20/SLICEA.FF1", {"M": 2, "Q": 3}),
    "sr2": ("X10/Y20/SLICEB.FF0", {"M": 3, "Q": 4}), "count": ("X12/Y20/SLICEA.FF0", {"Q": 5}),
    "adder": ("X13/Y20/SLICEA.K0", {"A": 5, "F": 6}), "sum": ("X13/Y20/SLICEA.FF0", {"DI": 6}),
    "ram": ("X14/Y22/EBR", {"DOA0": 7, "ADB4": 10}), "ram_q": ("X15/Y21/SLICEC.FF1", {"M": 7}),
    "phase": ("X15/Y21/SLICEA.FF0", {"Q": 10}), "write_address": ("X20/Y30/SLICEA.FF0", {"Q": 11}),
    "flag": ("X40/Y30/SLICEA.FF0", {"Q": 8}), "gate": ("X41/Y30/SLICEB.K0", {"A": 8, "F": 9}),
    "flag_q": ("X41/Y30/SLICEB.FF0", {"DI": 9}), "flag_sync": ("X41/Y31/SLICEA.FF0", {"M": 4}),
}
NET_NAMES = {"tap[0]": [2], "tap[1]": [3], "tap[2]": [4], "count[0]": [5], "sum_next[0]": [6],
             "ram_data[0]": [7], "flag": [8], "flag_next": [9], "$auto$tap_alias": [3], "phase[0]": [10],
             "write_address[2]": [11]}


def triple(low, high):
    return f"({low}:{(low + high) // 2}:{high})"


def cell(kind, name, arcs=(), checks=()):
    text = ["  (CELL", f'    (CELLTYPE "{kind}")', f"    (INSTANCE {name.replace('$', chr(92) + '$')})"]
    if arcs:
        text += ["    (DELAY", "      (ABSOLUTE"]
        text += [f"        (IOPATH {source} {target} {triple(low, high)} {triple(low, high)})"
                 for source, target, (low, high) in arcs]
        text += ["      )", "    )"]
    if checks:
        text.append("    (TIMINGCHECK")
        for pin, clock, setup, hold in checks:
            for edge in ("posedge", "negedge"):
                text.append(f"      (SETUPHOLD ({edge} {pin}) (posedge {clock}) ({setup}:{setup}:{setup}) "
                            f"({hold}:{hold}:{hold}))")
        text.append("    )")
    return text + ["    )"]


def sdf(nets):
    lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "probe")', '  (VENDOR "nextpnr")',
             '  (PROGRAM "nextpnr")', "  (DIVIDER /)", "  (TIMESCALE 1ps)", "  (CELL", '    (CELLTYPE "probe")',
             "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
    for clock, sinks in CLOCKED.items():
        lines += [f"        (INTERCONNECT \\$gbuf\\${clock}/CLKO {sink.replace('$', chr(92) + '$')} (0:0:0) (0:0:0))"
                  for sink in sinks]
    for source, sink, (low, high) in nets:
        source, sink = (pin.replace("$", "\\$") for pin in (source, sink))
        lines.append(f"        (INTERCONNECT {source} {sink} {triple(low, high)} {triple(low, high)})")
    lines += ["      )", "    )", "    )"]

    # Flops, with the direct input M or the LUT input DI
    clock_to_q = [("CLK", "Q", (329, 395))]
    for name in ("sr0", "sr1", "sr2", "ram_q", "flag_sync", "count", "flag", "phase", "write_address"):
        lines += cell("TRELLIS_FF", name, clock_to_q, [("M", "CLK", 0, 231)])
    for name in ("sum", "flag_q"):
        lines += cell("TRELLIS_FF", name, clock_to_q, [("DI", "CLK", 116, 231)])

    # Carry cells, a LUT, an EBR and a distributed RAM write port
    lines += cell("TRELLIS_COMB", "carry_in", [("A", "FCO", (144, 355))])
    lines += cell("TRELLIS_COMB", "adder", [("FCI", "FCO", (50, 56)), ("A", "FCO", (144, 355)),
                                            ("FCI", "F", (179, 328)), ("A", "F", (153, 180))])
    lines += cell("TRELLIS_COMB", "gate", [("A", "F", (141, 171))])
    lines += cell("DP16KD", "ram", [("CLKA", "DOA0", (4074, 4099))], [("ADB4", "CLKB", 174, 86)])
    lines += cell("TRELLIS_RAMW", "fifo$RAMW_SLICE", [("C0", "WADO2", (0, 0))])
    lines += cell("TRELLIS_COMB", "fifo$DPRAM_COMB0", [("A", "F", (141, 171))], [("WAD2", "WCK", 0, 267)])
    return "\n".join(lines + [")"]) + "\n"


def main():
    (HERE / "design.sdf").write_text(sdf(NETS))
    (HERE / "design_hold_fail.sdf").write_text(
        sdf([FAILING_NET if net[:2] == FAILING_NET[:2] else net for net in NETS]))
    module = {"cells": {name: {"type": "X", "attributes": {"NEXTPNR_BEL": site},
                               "connections": {port: [bit] for port, bit in ports.items()}}
                        for name, (site, ports) in SITES.items()},
              "netnames": {name: {"hide_name": int(name.startswith("$")), "bits": bits}
                           for name, bits in NET_NAMES.items()}}
    (HERE / "routed.json").write_text(json.dumps({"modules": {"probe": module}}, indent=1) + "\n")
    print("make_probe: wrote design.sdf, design_hold_fail.sdf and routed.json")


if __name__ == "__main__":
    main()
