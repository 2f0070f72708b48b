# Unit fences for global placement
#
# Usage: openroad -python -exit -no_splash scripts/unit_fences.py --odb in.odb --out fenced.odb
#        [--halo 10.0] [--report fences.txt]
#        openroad -python -exit -no_splash scripts/unit_fences.py --odb placed.odb --check
# The placer takes every placement blockage of the block away from each
# region's area (GPL-0017) and spreads a group over the bounding box of its
# region, so the halo blockages are removed for global placement and the rest
# of each bounding box is covered by fixed blockers that belong to the group.
# flow/fence_release.tcl removes the fences again before the scan stitching.

import argparse
import collections
import re
import sys

import odb

# Units by the names of their named cells, with the combiner split by rotator
UNITS = [
    ("rotator_a", r"^u_comb\.(u_rotator_a|mb0_|mb1_|mw_a_|pipe_a)|^u_mb[01]\."),
    ("rotator_b", r"^u_comb\.(u_rotator_b|mb2_|mb3_|mw_b_|pipe_b)|^u_mb[23]\."),
    ("capture", r"^u_capture\.|^u_sb[01]\.|^u_gate_capture"),
    ("fft", r"^u_fft\.|^u_wb[01]\.|^u_gate_fft"),
    ("pss", r"^u_pss\.|^u_apb|^u_gate_pss"),
    ("rank", r"^u_rank|^u_gate_rank"),
    ("comb", r"^u_comb\.|^u_gate_comb"),
    ("lanes", r"^u_lanes\.|^u_gate_lanes"),
    ("ctrl", r"^u_ctrl\.|^u_core_rst"),
]

# Fence boxes in um (x0 y0 x1 y1), clipped to the core and snapped inward to
# the rows. Units without a fence stay in the middle column.
# The capture box starts 20 um in from the left edge, and the correlator's box
# ends 15 um below the top edge, to leave room for the port buffers.
FENCES = {
    "capture": [(30.0, 212.68, 805.44, 345.32), (805.44, 120.0, 1095.0, 440.0)],
    "fft": [(0.0, 695.78, 805.44, 829.16), (805.44, 560.0, 1400.0, 1000.0)],
    "pss": [(0.0, 967.94, 805.44, 1625.0), (805.44, 1050.0, 880.0, 1625.0)],
    "rotator_a": [(1665.6, 212.68, 2470.0, 345.32), (1480.0, 120.0, 1665.6, 440.0)],
    "rank": [(1665.6, 556.66, 2470.0, 1089.98)],
    "rotator_b": [(1665.6, 1301.32, 2470.0, 1433.96), (1480.0, 1200.0, 1665.6, 1530.0)],
}
MAX_FANOUT = 64

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out")
parser.add_argument("--check", action="store_true")
parser.add_argument("--halo", type=float, default=10.0)
parser.add_argument("--report")
parser.add_argument("--rounds", type=int, default=40)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
row = next(iter(block.getRows()))
site_width = row.getSite().getWidth()
row_height = row.getSite().getHeight()
print(f"fences: reading {args.odb}")
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not args.check and (len(block.getGroups()) or len(block.getRegions())):
    sys.exit("fences: the block has groups or regions already")

# Label the named cells
patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS]
movable = [inst for inst in block.getInsts()
           if not inst.getMaster().isBlock() and not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")]
label = {}
for inst in movable:
    name = inst.getName().lstrip("\\")
    for unit, pattern in patterns:
        if pattern.search(name):
            label[inst.getName()] = unit
            break
named = len(label)

# Spread the labels over the nets by majority of the labelled neighbours
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    members = [iterm.getInst().getName() for iterm in net.getITerms() if not iterm.getInst().getMaster().isBlock()]
    if len(members) > MAX_FANOUT:
        continue
    for name in members:
        neighbours[name].extend(members)
for round_number in range(args.rounds):
    found = {}
    for inst in movable:
        name = inst.getName()
        if name in label:
            continue
        votes = collections.Counter(label[other] for other in neighbours[name] if other in label)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    label.update(found)
print(f"fences: {named} named cells, {len(label) - named} labelled through nets in {round_number + 1} rounds, "
      f"{len(movable) - len(label)} left to the top level")


# Snap a box inward to the sites of the core
def snap_box(box):
    x0, y0, x1, y1 = (round(value * dbu) for value in box)
    x0, y0 = max(x0, core.xMin()), max(y0, core.yMin())
    x1, y1 = min(x1, core.xMax()), min(y1, core.yMax())
    x0 = core.xMin() - (core.xMin() - x0) // site_width * site_width
    y0 = core.yMin() - (core.yMin() - y0) // row_height * row_height
    x1 = core.xMin() + (x1 - core.xMin()) // site_width * site_width
    y1 = core.yMin() + (y1 - core.yMin()) // row_height * row_height
    return x0, y0, x1, y1


# Split the part of a box that the given boxes leave free into rectangles
def remainder(outer, boxes):
    xs = sorted({outer[0], outer[2]} | {value for box in boxes for value in (box[0], box[2])
                                          if outer[0] < value < outer[2]})
    ys = sorted({outer[1], outer[3]} | {value for box in boxes for value in (box[1], box[3])
                                          if outer[1] < value < outer[3]})
    pieces = []
    for y0, y1 in zip(ys, ys[1:]):
        run = None
        for x0, x1 in zip(xs, xs[1:]):
            covered = any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes)
            if not covered and run:
                run[2] = x1
            elif not covered:
                run = [x0, y0, x1, y1]
                pieces.append(run)
            else:
                run = None
    # Merge pieces of equal width that touch vertically
    merged = []
    for piece in sorted(pieces, key=lambda piece: (piece[0], piece[2], piece[1])):
        last = merged[-1] if merged else None
        if last and last[0] == piece[0] and last[2] == piece[2] and last[3] == piece[1]:
            last[3] = piece[3]
        else:
            merged.append(list(piece))
    return [tuple(piece) for piece in merged]


# Count the cells of each fence that lie in its boxes
# The labels of a stitched database are an estimate, because the scan nets
# join neighbouring flops of different units.
if args.check:
    for fence, boxes in FENCES.items():
        boxes = [snap_box(box) for box in boxes]
        members = [inst for inst in movable if label.get(inst.getName()) == fence]
        inside = 0
        for inst in members:
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            if any(low_x <= x <= high_x and low_y <= y <= high_y for low_x, low_y, high_x, high_y in boxes):
                inside += 1
        print(f"fences: {fence:10s} {inside:6d} of {len(members):6d} cells in the fence "
              f"({100 * inside / max(len(members), 1):5.1f}%)")
    sys.exit(0)
if not args.out:
    sys.exit("fences: --out is needed unless --check is given")


# Create a fixed blocker of the given box from a master of its own size
blocker_lib = odb.dbLib.create(db, "fence_blockers", db.getTech())
masters = {}


def blocker(name, box, group=None):
    width, height = box[2] - box[0], box[3] - box[1]
    if (width, height) not in masters:
        master = odb.dbMaster.create(blocker_lib, f"fence_blocker_{len(masters)}")
        master.setWidth(width)
        master.setHeight(height)
        master.setType("BLOCK")
        master.setFrozen()
        masters[(width, height)] = master
    inst = odb.dbInst.create(block, masters[(width, height)], name)
    inst.setLocation(box[0], box[1])
    inst.setPlacementStatus("FIRM")
    if group:
        group.addInst(inst)
    return inst


# Record and remove the halo blockages
halos = []
for blockage in list(block.getBlockages()):
    box = blockage.getBBox()
    halos.append(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    odb.dbBlockage.destroy(blockage)
odb.dbStringProperty.create(block, "fence_halos", " ".join(halos))
print(f"fences: {len(halos)} halo blockages removed for global placement")

# Create a group for each fence, with blockers over the rest of its bounding box
area = collections.Counter()
count = collections.Counter()
for inst in movable:
    unit = label.get(inst.getName())
    master = inst.getMaster()
    area[unit] += master.getWidth() * master.getHeight()
    count[unit] += 1
lines = []
taken = []
for fence, boxes in FENCES.items():
    boxes = [snap_box(box) for box in boxes]
    for box in boxes:
        for other in taken:
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                sys.exit(f"fences: a box of {fence} overlaps another fence")
    taken.extend(boxes)
    region = odb.dbRegion.create(block, f"fence_{fence}")
    for box in boxes:
        odb.dbBox.create(region, *box)
    group = odb.dbGroup.create(region, f"fence_{fence}")
    members = [inst for inst in movable if label.get(inst.getName()) == fence]
    for inst in members:
        group.addInst(inst)
    outer = (min(box[0] for box in boxes), min(box[1] for box in boxes),
             max(box[2] for box in boxes), max(box[3] for box in boxes))
    for number, piece in enumerate(remainder(outer, boxes)):
        blocker(f"fence_{fence}_blocker_{number}", piece, group)
    box_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    boxes_um = ", ".join(" ".join(f"{value / dbu:.2f}" for value in box) for box in boxes)
    lines.append(f"fences: {fence:10s} {count[fence]:6d} cells, {area[fence] / dbu / dbu:9.0f} um2 in "
                 f"{box_area / dbu / dbu:9.0f} um2 ({100 * area[fence] / box_area:4.1f}%)  boxes {boxes_um}")

# Keep the top level out of the halos
# Fixed cells outside a group do not count in the groups, so these blockers
# stand in for the halo blockages at the top level only.
halo = round(args.halo * dbu)
strips = 0
for macro in macros:
    box = macro.getBBox()
    outer = (max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
             min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))
    for piece in remainder(outer, [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]):
        blocker(f"fence_halo_{strips}", piece)
        strips += 1

# Report the fills
free_area = sum(area[unit] for unit in area if unit not in FENCES)
free_count = sum(count[unit] for unit in count if unit not in FENCES)
lines.append(f"fences: {'top level':10s} {free_count:6d} cells, {free_area / dbu / dbu:9.0f} um2 "
             f"({', '.join(f'{unit} {area[unit] / dbu / dbu:.0f}' for unit in area if unit not in FENCES)})")
lines.append(f"fences: {len(masters)} blocker masters, {strips} halo strips")
print("\n".join(lines))
if args.report:
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")

odb.write_db(db, args.out)
print(f"fences: wrote {args.out}")
