# Iddingsite-SSB floorplan and pins

import argparse
import json
import math
import re
import sys
from pathlib import Path

import odb

# Outline fixed at the RTL freeze
DIE_WIDTH = 2471.04
DIE_HEIGHT = 1651.86
CORE_MARGIN = 10.0
CHANNEL = 150.0
HALO = 10.0

# Columns from the bottom up: a wrapper with its orientation, or a space
LEFT_COLUMN = [("u_sb0", "MX"), CHANNEL, ("u_sb1", "R0"), 2 * HALO, ("u_wb0", "MX"), CHANNEL, ("u_wb1", "R0")]
RIGHT_LOWER = [("u_mb0", "MX"), CHANNEL, ("u_mb1", "R0")]
RIGHT_UPPER = [("u_mb2", "MX"), CHANNEL, ("u_mb3", "R0")]

# Port groups by name, each with its edge and its stretch of that edge
PIN_GROUPS = [
    ("clock", r"^(clk|rst_n)$", "left", "clock"),
    ("samples", r"^s_axis_", "left", "capture"),
    ("apb", r"^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)\b", "top", "apb"),
    ("results", r"^(m_axis_|irq$)", "top", "results"),
    ("scan", r"^scan_", "bottom", "scan"),
]


def snap(value, pitch, up=False):
    steps = value / pitch
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * pitch, 3)


def wrapper_of(inst):
    return re.split(r"[./]", inst.getName())[0]


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == "CoreSite")
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu

# Measure the synthesized design
print("floorplan: reading", args.odb)
macros = {}
cell_area = 0.0
buffer_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macros[wrapper_of(inst)] = inst
    elif re.match(r"sg13g2_buf_\d+$", master.getName()):
        buffer_area += area
    else:
        cell_area += area
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros.values()) / dbu / dbu
print(f"floorplan: {len(macros)} macros, {macro_area:.0f} um2")
print(f"floorplan: standard cells {cell_area:.0f} um2, not counting {buffer_area:.0f} um2 of synthesis buffers")

# Fit the core into the fixed die on whole sites and rows
core_x0 = snap(CORE_MARGIN, site_width, up=True)
core_y0 = snap(CORE_MARGIN, row_height, up=True)
core_width = snap(DIE_WIDTH - 2 * core_x0, site_width)
core_height = snap(DIE_HEIGHT - 2 * core_y0, row_height)
core_x1 = round(core_x0 + core_width, 3)
core_y1 = round(core_y0 + core_height, 3)
die_width = round(core_x1 + core_x0, 3)
die_height = round(core_y1 + core_y0, 3)
if (die_width, die_height) != (DIE_WIDTH, DIE_HEIGHT):
    sys.exit(f"floorplan: a core of whole sites and rows with equal margins gives a die of {die_width:.3f} x "
             f"{die_height:.3f} um, not the fixed {DIE_WIDTH:.3f} x {DIE_HEIGHT:.3f} um")

# Report the starting utilization that the fixed core gives
utilization = (cell_area + macro_area) / (core_width * core_height)
print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um (fixed), core {core_width:.2f} x {core_height:.2f} um, "
      f"starting utilization {100 * utilization:.1f}%")

# Stack the macro columns
def sizes(name):
    if name not in macros:
        sys.exit(f"floorplan: no macro found for {name}")
    master = macros[name].getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


def stack(column, x, y, placed):
    for item in column:
        if isinstance(item, tuple):
            name, orientation = item
            width, height = sizes(name)
            placed[name] = {"x": x, "y": snap(y, row_height, up=True), "orientation": orientation,
                            "width": width, "height": height}
            y = placed[name]["y"] + height
        else:
            y += item
    return y


def column_height(column):
    # Allow a row of rounding for every macro that the stack lifts onto a row
    return sum(sizes(item[0])[1] + row_height if isinstance(item, tuple) else item for item in column)


placed = {}
left_top = stack(LEFT_COLUMN, core_x0, core_y0, placed)
macro_width = max(sizes(name)[0] for name in macros)
# place_macro moves a macro by up to a track to put its pins on the grid
right_x = snap(core_x1 - macro_width - 1.0, site_width)
stack(RIGHT_LOWER, right_x, core_y0, placed)
upper_y = snap(core_y1 - column_height(RIGHT_UPPER), row_height)
stack(RIGHT_UPPER, right_x, upper_y, placed)

unplanned = sorted(set(macros) - set(placed))
if unplanned:
    sys.exit(f"floorplan: macros without a place in the plan: {unplanned}")
ranking_gap = upper_y - (placed["u_mb1"]["y"] + placed["u_mb1"]["height"])
middle_width = right_x - (core_x0 + macro_width)
if left_top + CHANNEL > core_y1 or ranking_gap < CHANNEL or middle_width < 2 * CHANNEL:
    sys.exit(f"floorplan: the macros do not fit (left column top {left_top:.1f}, ranking gap {ranking_gap:.1f}, "
             f"middle column {middle_width:.1f} um)")
print(f"floorplan: middle column {middle_width:.1f} um wide, ranking gap {ranking_gap:.1f} um, "
      f"{core_y1 - left_top:.1f} um above the left column")

# Place the ports along the edges next to their logic
capture_low = placed["u_sb0"]["y"] + placed["u_sb0"]["height"] + HALO
capture_high = placed["u_sb1"]["y"] - HALO
middle_low = core_x0 + macro_width + HALO
middle_high = right_x - HALO
stretches = {
    "clock": (capture_low, capture_low + 20.0),
    "capture": (capture_low + 20.0, capture_high),
    "apb": (core_x0 + HALO, core_x0 + macro_width - HALO),
    "results": ((middle_low + middle_high) / 2, middle_high),
    "scan": (middle_low, (middle_low + middle_high) / 2),
}
groups = {name: [] for name, *_ in PIN_GROUPS}
sides = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    group = next((entry for entry in PIN_GROUPS if re.search(entry[1], name)), None)
    if group is None:
        sys.exit(f"floorplan: port {name} belongs to no pin group")
    groups[group[0]].append(name)
    sides[name] = group[2]

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Write the die for the flow
(out / "floorplan.mk").write_text(
    "# Generated by flow/floorplan.py from the synthesized netlist and the fixed outline; do not edit\n"
    f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
    f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n"
    f"export MACRO_PLACE_HALO = {HALO:.1f} {HALO:.1f}\n")

# Write the macro placement
lines = ["# Generated by flow/floorplan.py from the synthesized netlist and the fixed outline; do not edit"]
for name in sorted(placed):
    spot = placed[name]
    lines.append(f"place_macro -macro_name {macros[name].getName()} -location {{{spot['x']:.3f} {spot['y']:.3f}}} "
                 f"-orientation {spot['orientation']}")
(out / "macros.tcl").write_text("\n".join(lines) + "\n")

# Write the pin constraints, which the stock pin placement honours after global placement
lines = ["# Generated by flow/floorplan.py from the synthesized netlist and the fixed outline; do not edit"]
for name, _, edge, stretch in PIN_GROUPS:
    if groups[name]:
        low, high = stretches[stretch]
        pins = " ".join(sorted(groups[name]))
        lines.append(f"set_io_pin_constraint -region {edge}:{low:.2f}-{high:.2f} -pin_names {{{pins}}}")
(out / "pins.tcl").write_text("\n".join(lines) + "\n")

# Record the targets for the floorplan check
plan = {
    "generator": "flow/floorplan.py",
    "starting_utilization": round(utilization, 4),
    "halo_um": HALO,
    "channel_um": CHANNEL,
    "cell_area_um2": round(cell_area, 1),
    "macro_area_um2": round(macro_area, 1),
    "die_um": [die_width, die_height],
    "core_um": [core_x0, core_y0, core_x1, core_y1],
    "macros": {macros[name].getName(): placed[name] for name in sorted(placed)},
    "pin_sides": dict(sorted(sides.items())),
    "routing_layers": ["Metal2", "TopMetal1"],
}
(out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
print("floorplan: wrote", ", ".join(str(out / name) for name in ("floorplan.mk", "macros.tcl", "pins.tcl", "plan.json")))
