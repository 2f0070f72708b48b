# Floorplan target check

import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

REPO = Path(__file__).resolve().parent.parent
MACRO_TOLERANCE_UM = 1.0
# A read capture flop stands near its SRAM data pin: within the flow's
# CAPTURE_REACH_UM (flow/capture_reach.tcl moves a farther one to 40 um
# inside it, for the legalization), or at the pin with a reach of 0
# (flow/capture_place.tcl, within 20 um, and up to 45.7 um once resized and
# legalized in run r44). The pin's 64 fF would allow a wire of about 250 um
# (run r42 failed it at 267 um).
AT_PIN_UM = 60.0


def flow_settings():
    settings = {}
    for path in sorted((REPO / "flow").glob("*.mk")):
        for line in path.read_text().splitlines():
            match = re.match(r"(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match[1]] = match[2].strip()
    return settings


def driver_through_buffers(net):
    """Follow a net back through the buffers that repair added, to its real driver."""
    for _ in range(64):
        if net is None:
            return None
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return inputs[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0]
        if not re.match(r"sg13g2_buf_\d+$", driver.getInst().getMaster().getName()):
            return driver
        net = driver.getInst().findITerm("A").getNet()
    return None


def edge_of(box, die):
    distances = {
        "left": box.xMin() - die.xMin(),
        "right": die.xMax() - box.xMax(),
        "bottom": box.yMin() - die.yMin(),
        "top": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def halo_zones(block, plan):
    dbu = block.getDbUnitsPerMicron()
    halo = round(float(plan["halo_um"]) * dbu)
    core = block.getCoreArea()
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                          min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
    return zones


def halo_intruders(block, plan):
    zones = halo_zones(block, plan)
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
                intruders.append((inst.getName(), name))
    return intruders


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def capture_faults(block, settings):
    """Each SRAM data output drives one flop's D alone, within the flow's reach of the pin."""
    dbu = block.getDbUnitsPerMicron()
    reach = float(os.environ.get("CAPTURE_REACH_UM") or settings["CAPTURE_REACH_UM"])
    limit = reach if reach > 0 else AT_PIN_UM
    faults = []
    count = 0
    worst = 0.0
    for macro in block.getInsts():
        if not macro.getMaster().isBlock():
            continue
        for iterm in macro.getITerms():
            if not iterm.getMTerm().getName().startswith("A_DOUT"):
                continue
            pin = f"{macro.getName()}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            loads = [load for load in (net.getITerms() if net else []) if load.getInst().getName() != macro.getName()]
            if len(loads) != 1 or loads[0].getMTerm().getName() != "D" or loads[0].getInst().findITerm("CLK") is None:
                faults.append(f"{pin} does not drive one flop's D alone ({len(loads)} loads)")
                continue
            px, py = center(iterm.getBBox())
            fx, fy = center(loads[0].getBBox())
            distance = (abs(px - fx) + abs(py - fy)) / dbu
            count += 1
            worst = max(worst, distance)
            if distance > limit:
                faults.append(f"capture flop {loads[0].getInst().getName()} stands {distance:.1f} um from its pin {pin} "
                              f"(at most {limit:.0f})")
    print(f"check: {count} SRAM data outputs, each capture flop at most {worst:.1f} um from its pin")
    if not count:
        faults.append("no SRAM data output found")
    return faults


def check(block, plan, settings, limits, legal):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    faults = []
    unjudged = []

    # Check the die and core against the fixed outline
    die_width, die_height = plan["die_um"]
    if (die.xMin(), die.yMin(), die.xMax(), die.yMax()) != (0, 0, round(die_width * dbu), round(die_height * dbu)):
        faults.append(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um at ({die.xMin() / dbu:.3f}, "
                      f"{die.yMin() / dbu:.3f}), fixed outline {die_width:.3f} x {die_height:.3f} um at the origin")
    planned_core = tuple(round(value * dbu) for value in plan["core_um"])
    if (core.xMin(), core.yMin(), core.xMax(), core.yMax()) != planned_core:
        faults.append(f"core ({core.xMin() / dbu:.3f}, {core.yMin() / dbu:.3f}) to ({core.xMax() / dbu:.3f}, "
                      f"{core.yMax() / dbu:.3f}) um, planned {plan['core_um']}")
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = (plan["cell_area_um2"] + plan["macro_area_um2"]) / core_area
    print(f"check: die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um ({die.dx() * die.dy() / dbu / dbu:,.0f} um2), "
          f"fixed outline {die_width:.3f} x {die_height:.3f} um")
    print(f"check: starting utilization {100 * utilization:.1f}% ({plan['cell_area_um2']:.0f} um2 of synthesized "
          f"cells and {plan['macro_area_um2']:.0f} um2 of macros in {core_area:.0f} um2 of core)")

    # Check the macros against the plan
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if sorted(inst.getName() for inst in macros) != sorted(plan["macros"]):
        faults.append(f"macros {sorted(inst.getName() for inst in macros)} differ from the plan")
    for inst in macros:
        target = plan["macros"].get(inst.getName())
        if target is None:
            continue
        box = inst.getBBox()
        if inst.getOrient() != target["orientation"]:
            faults.append(f"{inst.getName()} has orientation {inst.getOrient()}, planned {target['orientation']}")
        offset = max(abs(box.xMin() / dbu - target["x"]), abs(box.yMin() / dbu - target["y"]))
        if offset > MACRO_TOLERANCE_UM:
            faults.append(f"{inst.getName()} lies {offset:.2f} um from its planned place")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{inst.getName()} is not fixed ({inst.getPlacementStatus()})")

    # Check that a placement blockage covers each halo
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for name, x0, y0, x1, y1 in halo_zones(block, plan):
        if not any(box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1 for box in blockages):
            faults.append(f"no placement blockage covers the halo of {name}")

    # Check that no cell lies in a halo, once legalized
    intruders = halo_intruders(block, plan)
    if legal:
        if intruders:
            faults.append(f"{len(intruders)} cells inside a macro halo, such as {intruders[0][0]} in the halo of "
                          f"{intruders[0][1]}")
    else:
        unjudged.append(f"cells inside a macro halo, because only detailed placement legalizes the cells "
                        f"({len(intruders)} overlap a halo here)")
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts() if not inst.getMaster().isBlock()) / dbu / dbu
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu / dbu
    print(f"check: utilization in this database {100 * (cell_area + macro_area) / core_area:.1f}% "
          f"({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros)")

    # Check the read capture flops at their SRAM pins
    faults.extend(capture_faults(block, settings))

    # Check the pin sides
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins or not pins[0].getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
            faults.append(f"port {name} is not placed")
            continue
        side = edge_of(pins[0].getBBox(), die)
        if side != plan["pin_sides"].get(name):
            faults.append(f"port {name} is on the {side} edge, planned {plan['pin_sides'].get(name)}")

    # Check the routing layers
    lowest, highest = plan["routing_layers"]
    if settings.get("MIN_ROUTING_LAYER") != lowest or settings.get("MAX_ROUTING_LAYER") != highest:
        faults.append(f"flow routes {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
                      f"planned {lowest} to {highest}")
    if limits["routing"]["top_layer"] != highest:
        faults.append(f"the limits allow signals up to {limits['routing']['top_layer']}, the plan {highest}")
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(highest).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    faults.append(f"supply {net.getName()} has a wire on {layer.getName()}")
                    break
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    faults.append(f"port {bterm.getName()} has a shape on {layer.getName()}")

    # Check the scan chains
    enable = block.findBTerm("scan_en")
    sources = {}
    flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCE") and inst.findITerm("SCD")]
    loose = []
    for inst in flops:
        net = inst.findITerm("SCE").getNet()
        if net is None:
            loose.append(inst.getName())
            continue
        if net.getId() not in sources:
            sources[net.getId()] = driver_through_buffers(net)
        source = sources[net.getId()]
        if source is None or not isinstance(source, odb.dbBTerm) or source.getName() != enable.getName():
            loose.append(inst.getName())
    if loose:
        faults.append(f"{len(loose)} scan flops have SCE off scan_en, such as {loose[0]}")
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_out"):
            driver = driver_through_buffers(bterm.getNet())
            if driver is None or isinstance(driver, odb.dbBTerm) or driver.getMTerm().getName() != "Q":
                faults.append(f"{bterm.getName()} is driven by no scan flop")
    return faults, unjudged


def damage(block, plan):
    """Spoil one target of each kind, and return what the check must report and the cell put in a halo."""
    dbu = block.getDbUnitsPerMicron()

    # Turn one macro and widen the die by a site
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    x, y = macros[0].getLocation()
    macros[0].setPlacementStatus("PLACED")
    macros[0].setOrient("R180")
    macros[0].setLocation(x, y)
    macros[0].setPlacementStatus("FIRM")
    site = next(site for lib in block.getDataBase().getLibs() for site in lib.getSites() if site.getName() == "CoreSite")
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + site.getWidth(), die.yMax()))

    # Lift the keep-out of a second macro
    zone = next(zone for zone in halo_zones(block, plan) if zone[0] == macros[1].getName())
    blockage = next(blockage for blockage in block.getBlockages()
                    if blockage.getBBox().xMin() <= zone[1] and blockage.getBBox().yMin() <= zone[2]
                    and blockage.getBBox().xMax() >= zone[3] and blockage.getBBox().yMax() >= zone[4])
    odb.dbBlockage.destroy(blockage)

    # Put a cell 1 um beside the first macro, on its side away from the core's edge
    box = macros[0].getBBox()
    core = block.getCoreArea()
    cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced())
    cell.setPlacementStatus("PLACED")
    if box.xMin() - core.xMin() > core.xMax() - box.xMax():
        cell.setLocation(box.xMin() - dbu - cell.getMaster().getWidth(), box.yMin())
    else:
        cell.setLocation(box.xMax() + dbu, box.yMin())

    # Move a top-edge port to the left edge
    pin = next(bpin for bterm in block.getBTerms() if bterm.getName() == "irq" for bpin in bterm.getBPins())
    pin_box = pin.getBBox()
    pin.setPlacementStatus("PLACED")
    for shape in pin.getBoxes():
        odb.dbBox.destroy(shape)
    layer = block.getDataBase().getTech().findLayer("Metal3")
    odb.dbBox.create(pin, layer, 0, dbu * 50, pin_box.dx() or dbu, dbu * 50 + (pin_box.dy() or dbu))
    pin.setPlacementStatus("FIRM")

    # Move one read capture flop 400 um along its channel
    capture = next(iterm for iterm in macros[2].getITerms() if iterm.getMTerm().getName() == "A_DOUT[5]")
    flop = next(load.getInst() for load in capture.getNet().getITerms() if load.getInst().getName() != macros[2].getName())
    fx, fy = flop.getLocation()
    flop.setPlacementStatus("PLACED")
    flop.setLocation(fx + 400 * dbu, fy)

    expected = [f"capture flop {flop.getName()} stands", "orientation R180", f"die {(die.dx() + site.getWidth()) / dbu:.3f} x", f"blockage covers the halo of {macros[1].getName()}",
                "port irq is on the left edge"]
    return expected, (cell.getName(), macros[0].getName())


parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/iddingsite_ssb/placed.odb")
parser.add_argument("--plan", default="build/iddingsite_ssb/floorplan/plan.json")
parser.add_argument("--global-placement", action="store_true",
                    help="the database is from global placement, before the cells are legalized")
parser.add_argument("--self-test", action="store_true")
args = parser.parse_args()

for path in (args.odb, args.plan):
    if not Path(path).is_file():
        sys.exit(f"check: FAIL, {path} is missing")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
plan = json.loads(Path(args.plan).read_text())
limits = tomllib.loads((REPO / "signoff" / "iddingsite_ssb.limits.toml").read_text())
settings = flow_settings()
legal = not args.global_placement
stage = "detailed placement" if legal else "global placement"
print(f"check: {args.odb} ({stage}) against {args.plan}")

if args.self_test:
    expected, planted = damage(block, plan)
    faults, _ = check(block, plan, settings, limits, legal)
    if legal:
        expected.append("inside a macro halo")
    missed = [words for words in expected if not any(words in fault for fault in faults)]
    for fault in faults:
        print(f"check: damaged copy: {fault}")

    # Test the halo rule on the planted cell alone, since cells before legalization may overlap halos anyway
    if planted in halo_intruders(block, plan):
        print(f"check: damaged copy: the halo rule finds {planted[0]} in the halo of {planted[1]}")
    else:
        missed.append(f"{planted[0]} in the halo of {planted[1]}")
    if missed:
        sys.exit(f"check: FAIL, the damaged copy passed where it should fail: {missed}")
    print(f"check: PASS, the damaged copy failed on all {len(expected) + 1} planted faults")
else:
    faults, unjudged = check(block, plan, settings, limits, legal)
    for fault in faults:
        print(f"check: {fault}")
    for item in unjudged:
        print(f"check: not judged on the {stage}: {item}")
    judged = ("outline, macro places and orientation, halo blockages, "
              + ("cells in halos, " if legal else "")
              + "read capture flops at their SRAM pins, pin edges, routing layers, scan enables and scan outputs")
    print(f"check: judged on the {stage}: {judged}")
    if faults:
        sys.exit(f"check: FAIL, {len(faults)} floorplan targets missed")
    if unjudged:
        print(f"check: PASS for every target judged on the {stage}; cells in macro halos are judged only on the "
              f"placed design (make floorplan-check)")
    else:
        print("check: PASS, every floorplan target met")
