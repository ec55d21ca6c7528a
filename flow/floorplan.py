# Floorplan of the full image, run by nextpnr before placement

import os
import re

# Regions are inclusive tile boxes (x0, y0, x1, y1). The logic tiles span
# columns 2 to 124 and rows 2 to 93, the DSP rows are 10, 34 and 58, and the
# EBR rows are 22, 46, 70 and 82.
REGIONS = {
    "left": (2, 2, 64, 93),
    "right": (65, 2, 124, 93),
}

# Units by instance prefix. Units not listed are placed freely.
UNITS = [
    ("u_tx_link.", "left"),
    ("u_generators.", "left"),
    ("u_correlator.", "right"),
    ("u_peak.", "right"),
    ("u_rx_link.", "right"),
]

# Give each correlator lane a box around its three multipliers. The right
# region holds 24 multipliers in each DSP row, so each row takes 8 lanes.
# The rows run in a serpentine, so that the basis shift and the drain chain
# of a chain that spans two rows cross between neighbouring boxes.
LANE_COLUMNS = [(65, 73), (74, 80), (81, 87), (88, 94), (95, 100), (101, 107), (108, 114), (115, 124)]
LANE_ROWS = [(2, 21), (23, 45), (47, 69)]
LANES_PER_CHAIN = 6
CHAIN = re.compile(r"u_correlator\.g_chain\[(\d+)\]\.u_chain\.(?:g_lane\[(\d+)\]\.|lane_\w+\[(\d+)\])")

lane_boxes = os.environ.get("FLOORPLAN_LANES", "1") == "1"
if lane_boxes:
    for lane in range(len(LANE_ROWS) * len(LANE_COLUMNS)):
        row, position = divmod(lane, len(LANE_COLUMNS))
        if row % 2:
            position = len(LANE_COLUMNS) - 1 - position
        x0, x1 = LANE_COLUMNS[position]
        y0, y1 = LANE_ROWS[row]
        REGIONS[f"lane{lane}"] = (x0, y0, x1, y1)


def region_of(name, kind):
    # Leave the peak unit's multipliers free, since the right region has
    # exactly the 72 multipliers of the correlator
    if kind == "MULT18X18D" and name.startswith("u_peak."):
        return None
    if lane_boxes:
        match = CHAIN.match(name)
        if match:
            lane = int(match.group(2) if match.group(2) is not None else match.group(3))
            return f"lane{int(match.group(1)) * LANES_PER_CHAIN + lane}"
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

# Assign the cells. A lane's cells also count against the right region,
# which contains every lane box.
demand = {region: {kind: 0 for kind in FILL} for region in REGIONS}
chosen = []
for name, cell in ctx.cells:
    if cell.type not in FILL:
        continue
    region = region_of(name, cell.type)
    if region is None:
        continue
    chosen.append((name, region))
    demand[region][cell.type] += 1
    if region.startswith("lane"):
        demand["right"][cell.type] += 1

# Refuse a floorplan that cannot be legal
problems = []
for region in REGIONS:
    for kind in FILL:
        used, sites = demand[region][kind], capacity[region][kind]
        fill = used / sites if sites else float("inf") if used else 0.0
        print(f"floorplan: {region:6s} {kind:13s} {used:6d} of {sites:6d} ({100 * fill:5.1f}%)")
        if fill > FILL[kind]:
            problems.append(f"{region} {kind} {used} of {sites}")
if problems:
    raise RuntimeError("floorplan over capacity: " + ", ".join(problems))

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
for name, region in chosen:
    ctx.constrainCellToRegion(name, region)
print(f"floorplan: {len(chosen)} cells constrained")
