# Floorplan of the full image, run by nextpnr before placement

import argparse
import os
import pathlib
import re
import subprocess
import sys

# Regions are inclusive tile boxes (x0, y0, x1, y1). The logic tiles span
# columns 2 to 124 and rows 2 to 93, the DSP rows are 10, 34 and 58, and the
# EBR rows are 22, 46, 70 and 82.
REGIONS = {
    "left": (2, 2, 76, 93),
    "right": (65, 2, 124, 93),
    "peak_dsp": (58, 34, 63, 34),
}

# Give each generator a quarter of the left half, with the multipliers of
# its quarter. The DSP block of the peak unit is left out of the multiplier
# box of generator 1. The left half reaches column 76, over the first
# columns of correlator chain 0. With 64 columns the quarters held 63 to 69%
# of their flip-flops, and strict legalization stopped on every seed of run
# 17 and of the first release attempt, while it passed at column 72 with 56
# to 62%. The cross term adds about 500 flip-flops a generator, and with
# generator 0 at 63.8% strict legalization failed on both seeds of run 18,
# so the quarters now meet at column 39 and row 48 and hold at most 61%.
GENERATORS = [
    ((2, 2, 39, 48), (2, 2, 33, 48)),
    ((40, 2, 76, 48), (34, 2, 57, 48)),
    ((2, 49, 39, 93), (2, 49, 33, 93)),
    ((40, 49, 76, 93), (34, 49, 64, 93)),
]
for branch, (logic_box, dsp_box) in enumerate(GENERATORS):
    REGIONS[f"generator{branch}"] = logic_box
    REGIONS[f"generator{branch}_dsp"] = dsp_box

# Keep the RX capture engine together beside the RX link. Left to the whole
# right half, its pulse register and its decision logic ended 75 rows apart
# on two seeds of run 12.
REGIONS["rx_capture"] = (98, 42, 121, 65)

# Hold the constant-zero driver at the middle of its sinks. The packer gives
# the constant one LUT, and that LUT shares a slice with the flip-flop that
# takes the constant on DI, the first stage of a reset synchronizer. On
# release 1.2 that was the peak unit's write reset at the lower right, 72 to
# 80 columns from the median of the 17,030 sinks, 15,368 of them in the
# generators, and router1 spent its tail ripping up and re-routing that one
# tree. The box sits where the four generator quarters meet, and its cells
# count against no quarter. The constant one is left free, because the
# flip-flop in its slice is a host-port register.
REGIONS["constant"] = (40, 45, 47, 52)
CONSTANT_DRIVERS = ("$PACKER_GND",)

# Keep the TX capture engine and the TX settings crossing together where the
# halves meet. Left to the whole left half, their decision logic and its
# enables spread over 70 rows on seed 3 of run 14 and seed 4 of run 13, and
# the crossing's source side sits between the host port and the generators.
# The box grew when the settings crossing gained its registered copies and
# the engine its selection, which took it from 48% to 59% of its flip-flops.
REGIONS["tx_control"] = (60, 39, 74, 59)

# Give each correlator chain a strip of the right half that holds six
# multiplier sites of each DSP row, 18 in all. Left to the whole half, a
# chain's multipliers were spread over the three DSP rows far from its
# lanes, and their nets crossed the host port and the peak unit vertically,
# which slowed router1 on seed 4 of run 15 until it was stopped.
CHAINS = [(65, 80), (81, 94), (95, 107), (108, 124)]
for chain, (x0, x1) in enumerate(CHAINS):
    REGIONS[f"chain{chain}"] = (x0, 2, x1, 93)

# Hold the multipliers of each pair of lanes to one DSP row of its strip,
# six sites for six multipliers, so that a lane's three multipliers share a
# row. With the strip alone, the placer gave most lanes multipliers in three
# DSP rows 24 to 48 rows apart (run 16), and boxing the lanes' logic to the
# rows around their DSP row as well stalled strict legalization, as the lane
# boxes of run 07 did. These rows still stall it on some seeds, three of
# five runs in run 16, seed 2 among them, which the strips alone legalized.
# The chains run top to bottom and bottom to top in turn, so the drain link
# from lane 0 of one chain to lane 5 of the next stays within one row.
DSP_ROWS = [10, 34, 58]
for chain, (x0, x1) in enumerate(CHAINS):
    for row in DSP_ROWS:
        REGIONS[f"chain{chain}_row{row}"] = (x0, row, x1, row)


def lane_region(chain, lane):
    rows = DSP_ROWS if chain % 2 == 0 else DSP_ROWS[::-1]
    return f"chain{chain}_row{rows[lane // 2]}"


# Boxes inside a half also count against that half
INSIDE = {f"generator{branch}": "left" for branch in range(len(GENERATORS))}
INSIDE.update({f"chain{chain}": "right" for chain in range(len(CHAINS))})
INSIDE["rx_capture"] = "right"

# Units by instance prefix, the first match counts. Units not listed are
# placed freely, such as the buffers, whose writes are pipelined across the
# die, and the peak unit's FIFO, whose read side is in clk_host.
UNITS = [
    ("u_tx_link.", "left"),
    ("u_tx_settings.", "tx_control"),
    ("u_tx_word_errors.", "left"),
    ("u_capture.u_tx.", "tx_control"),
    # The slot marker's launching sclk_tx register sits with its receiver, so
    # that its route into the first synchronizer stage is short and changes
    # little between images. A route across an edge moves the pulse offset.
    ("u_capture.u_marker.", "rx_capture"),
    ("u_generators.", "left"),
    ("u_peak.u_fifo.", None),
    ("u_correlator.", "right"),
    ("u_peak.", "right"),
    ("u_capture.u_rx.", "rx_capture"),
    ("u_rx_word_errors.", "right"),
    ("u_rx_link.", "right"),
]

BRANCH = re.compile(r"u_generators\.branch\[(\d)\]\.")
CHAIN = re.compile(r"u_correlator\.g_chain\[(\d)\]\.(?:u_chain\.g_lane\[(\d)\]\.)?")


def region_of(name, kind):
    # Give the peak unit's four multipliers a DSP block of their own. The
    # right region has exactly the 72 multipliers of the correlator, and in a
    # block shared with a generator nextpnr times the peak unit's multiplier
    # on the generator's clock.
    if kind == "MULT18X18D" and name.startswith("u_peak."):
        return "peak_dsp"
    match = BRANCH.match(name)
    if match:
        return f"generator{match.group(1)}" + ("_dsp" if kind == "MULT18X18D" else "")
    match = CHAIN.match(name)
    if match and match.group(2) is not None and kind == "MULT18X18D":
        return lane_region(int(match.group(1)), int(match.group(2)))
    if match:
        return f"chain{match.group(1)}"
    for prefix, region in UNITS:
        if name.startswith(prefix):
            return region
    return None


# Cell types held to a region, and the largest fill of each
FILL = {
    "TRELLIS_COMB": 0.85,
    "TRELLIS_FF": 0.85,
    "MULT18X18D": 1.0,
}

# Flip-flop limit of each generator quarter. Strict legalization stopped
# with quarters at 63 to 69% (first release 1.0 attempt) and with generator
# 0 at 63.8% (run 18), and it has never been seen to pass above 62.1%. Which
# cluster stopped it was never found, so 63.0% is the lowest fill that may
# stall a quarter. Each limit is the fill at which that quarter legalized on
# every seed of run 19 and of the release 1.1 run (7,846, 7,710, 7,710 and
# 7,646 flip-flops), rounded up to a tenth of a percent. Fills between a
# limit and 63% have never been placed, so a change that needs more must
# first legalize on four seeds, and its run then sets the new limit.
QUARTER_LIMIT = {
    "generator0": 0.601,
    "generator1": 0.606,
    "generator2": 0.604,
    "generator3": 0.616,
}

# Ports of the dedicated nets that tie a carry chain or a distributed RAM
# into one cluster
CHAIN_PORTS = {"FCI", "FCO"}
RAM_PORTS = {f"WADO{bit}" for bit in range(4)} | {f"WDO{bit}" for bit in range(4)} | \
    {f"WAD{bit}" for bit in range(4)} | {"WD"}


def constrain(ctx, apply=True):
    # Count the sites of each region
    capacity = {region: {kind: 0 for kind in FILL} for region in REGIONS}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in FILL:
            continue
        location = ctx.getBelLocation(bel)
        for region, (x0, y0, x1, y1) in REGIONS.items():
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                capacity[region][kind] += 1

    # Find the clusters. Their cells are named after different nets and can
    # fall under different prefixes, but the legalizer never finishes when the
    # cells of one cluster are held to different regions.
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    ram = set()
    for name, cell in ctx.cells:
        for port_name, port in cell.ports:
            if port.net is None:
                continue
            if port_name in CHAIN_PORTS or port_name in RAM_PORTS:
                parent[find(name)] = find("net " + port.net.name)
            if port_name in RAM_PORTS:
                ram.add(name)

    # Leave the distributed RAMs free. The strict legalizer searches around a
    # cell's current site, and a RAM cluster whose write port the placer has
    # moved out of the region is never put back, so the run stops there.
    ram_roots = {find(name) for name in ram}

    # Give every cell of a cluster the region that most of its cells name
    votes = {}
    for name, cell in ctx.cells:
        if cell.type in FILL and name in parent:
            region = region_of(name, cell.type)
            if region is not None:
                tally = votes.setdefault(find(name), {})
                tally[region] = tally.get(region, 0) + 1
    cluster_region = {root: max(tally, key=tally.get) for root, tally in votes.items() if root not in ram_roots}
    split = sum(1 for tally in votes.values() if len(tally) > 1)
    print(f"floorplan: {len(cluster_region)} clusters held to a region, {split} of them named in more than one,"
          f" {len(ram_roots)} distributed RAMs left free")

    # Name every cell's region
    label = {}
    for name, cell in ctx.cells:
        if cell.type in FILL:
            label[name] = cluster_region.get(find(name)) if name in parent else region_of(name, cell.type)

    # The logic region of a unit that is named by its multiplier box
    LOGIC_REGION = {"peak": "right"}

    def unit(region):
        return re.sub(r"_dsp$|_row\d+$", "", region) if region else region

    # Synthesis names a cell after one of its nets, and that net can belong to
    # another unit, so a capture register can carry a generator's name. Move a
    # cell that shares its region with fewer than a third of its held neighbours
    # on small nets to the region that most of them have.
    ends_of = {}
    for name, cell in ctx.cells:
        for port_name, port in cell.ports:
            if port.net is not None:
                ends_of.setdefault(port.net.name, set()).add(name)
    neighbours = {}
    for ends in ends_of.values():
        if len(ends) > 32:
            continue
        for end in ends:
            if end in label:
                neighbours.setdefault(end, set()).update(other for other in ends if other != end and other in label)
    # Repeat, because two misnamed cells can be each other's only neighbour of
    # their region.
    moved = {}
    for sweep in range(4):
        changes = {}
        for name, region in label.items():
            if region is None or name in parent or ctx.cells[name].type == "MULT18X18D":
                continue
            around = [label[other] for other in neighbours.get(name, ()) if label[other] is not None]
            if len(around) < 2:
                continue
            if 3 * sum(1 for other in around if unit(other) == unit(region)) >= len(around):
                continue
            tally = {}
            for other in around:
                tally[unit(other)] = tally.get(unit(other), 0) + 1
            # Break a tie by name, because the order of a set of names
            # changes from one Python process to the next.
            best = max(sorted(tally), key=tally.get)
            changes[name] = LOGIC_REGION.get(best, best)
        for name, region in changes.items():
            moved[name] = (moved.get(name, (label[name],))[0], region)
            label[name] = region
        if not changes:
            break
    flows = {}
    for name, (before, after) in moved.items():
        flows[(before, after)] = flows.get((before, after), 0) + 1
        if name.startswith("u_generators.branch") and after != before:
            print(f"floorplan: {name} moves from {before} to {after or 'free'}")
    for (before, after), count in sorted(flows.items(), key=lambda item: -item[1]):
        print(f"floorplan: {count} cells move from {before or 'free'} to {after or 'free'}")
    print(f"floorplan: {len(moved)} cells moved to the region of their neighbours")

    # Keep each flip-flop in the region of the LUT that drives its DI pin.
    # nextpnr packs such a pair into one slice as a cluster, and the strict
    # legalizer never finishes a cluster whose cells are held to two regions
    # that share no tile. The names of the two cells and the neighbour vote
    # can disagree, which stalled the placement of every seed of run 16. A
    # pair in a carry chain takes the chain's region, a pair that the vote
    # moved takes the region it was moved to, and any other takes the LUT's.
    groups = {}
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or name not in label:
            continue
        for port_name, port in cell.ports:
            if port_name != "DI" or port.net is None or port.net.driver.cell is None:
                continue
            driver = port.net.driver.cell
            if driver.type == "TRELLIS_COMB" and driver.name in label:
                groups.setdefault(driver.name, [driver.name]).append(name)
    joined = 0
    for members in groups.values():
        regions = {label[member] for member in members}
        if len(regions) == 1:
            continue
        chained = [member for member in members if member in parent]
        shifted = [label[member] for member in members if member in moved]
        if chained:
            region = label[chained[0]]
        elif shifted:
            region = max(sorted(set(shifted), key=str), key=shifted.count)
        else:
            region = label[members[0]]
        joined += 1
        if joined <= 10:
            print(f"floorplan: pair of {members[0]} joined in {region or 'free'}, from {sorted(map(str, regions))}")
        for member in members:
            label[member] = region
    print(f"floorplan: {len(groups)} LUTs drive a flip-flop's DI, {joined} of them with the pair in two regions, joined")

    # Hold the constant drivers and the flip-flops in their slices
    for driver in CONSTANT_DRIVERS:
        if driver in label:
            members = groups.get(driver, [driver])
            for member in members:
                label[member] = "constant"
            print(f"floorplan: {driver} held to constant with {len(members) - 1} flip-flops on its output")

    # Assign the cells
    demand = {region: {kind: 0 for kind in FILL} for region in REGIONS}
    chosen = []
    for name, cell in ctx.cells:
        if cell.type not in FILL:
            continue
        region = label[name]
        if region is None:
            continue
        chosen.append((name, region))
        demand[region][cell.type] += 1
        if region in INSIDE:
            demand[INSIDE[region]][cell.type] += 1

    # Refuse a floorplan that cannot be legal
    problems = []
    for region in REGIONS:
        for kind in FILL:
            used, sites = demand[region][kind], capacity[region][kind]
            if not used:
                continue
            fill = used / sites if sites else float("inf")
            print(f"floorplan: {region:14s} {kind:13s} {used:6d} of {sites:6d} ({100 * fill:5.1f}%)")
            if fill > FILL[kind]:
                problems.append(f"{region} {kind} {used} of {sites}")
    if problems:
        raise RuntimeError("floorplan over capacity: " + ", ".join(problems))

    # Refuse a generator quarter above its own legalization limit
    problems = quarter_problems(demand, capacity)
    for problem in problems:
        print(f"floorplan: {problem}")
    if problems:
        raise RuntimeError("floorplan refused before placement: " + "; ".join(problems))
    print("floorplan: every generator quarter within its flip-flop limit")

    if not apply:
        return
    for region, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for name, region in chosen:
        ctx.constrainCellToRegion(name, region)
    print(f"floorplan: {len(chosen)} cells constrained")


def quarter_problems(demand, capacity):
    problems = []
    for region, limit in QUARTER_LIMIT.items():
        used, sites = demand[region]["TRELLIS_FF"], capacity[region]["TRELLIS_FF"]
        if used > limit * sites:
            problems.append(f"{region} holds {used} of {sites} flip-flops ({100 * used / sites:.2f}%), "
                            f"above its limit of {100 * limit:.2f}%")
    return problems


# Pack a netlist in nextpnr and check its fill without placing it
def main():
    parser = argparse.ArgumentParser(description="Fill check of the floorplan on a synthesized netlist")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--lpf", default=str(pathlib.Path(__file__).resolve().parent / "pim_card.lpf"))
    args = parser.parse_args()
    if not args.netlist.is_file():
        print(f"floorplan: no netlist at {args.netlist}")
        return 1

    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", str(args.netlist),
               "--lpf", args.lpf, "--run", str(pathlib.Path(__file__).resolve())]
    print("floorplan: " + " ".join(command))
    environment = dict(os.environ, FLOORPLAN_CHECK_ONLY="1")
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
    except OSError as error:
        print(f"floorplan: cannot run nextpnr-ecp5: {error}")
        return 1
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("floorplan:") or "ERROR" in line or "Error" in line:
            print(line)
    passed = "floorplan: every generator quarter within its flip-flop limit" in lines
    if result.returncode != 0 or not passed:
        print(f"floorplan: FAIL (nextpnr status {result.returncode})")
        return 1
    print("floorplan: pass")
    return 0


# nextpnr runs this file with the design in ctx, before placement or, for the
# fill check alone, through --run on the unpacked design. congestion.py
# imports it.
if "ctx" in globals():
    if os.environ.get("FLOORPLAN_CHECK_ONLY"):
        ctx.pack()
        constrain(ctx, apply=False)
    else:
        constrain(ctx)
elif __name__ == "__main__":
    sys.exit(main())
