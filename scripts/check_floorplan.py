# Floorplan target check

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

import odb

REPO = Path(__file__).resolve().parent.parent
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.01
MACRO_TOLERANCE_UM = 1.0


def flow_settings():
    settings = {}
    for path in sorted((REPO / "flow").glob("*.mk")):
        for line in path.read_text().splitlines():
            match = re.match(r"export\s+(\w+)\s*=\s*(.*)$", line)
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


def check(block, plan, settings, limits):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    faults = []

    # Check the outline and the starting utilization
    aspect = die.dx() / die.dy()
    if abs(aspect / plan["aspect"] - 1) > ASPECT_TOLERANCE:
        faults.append(f"die aspect {aspect:.3f}, target {plan['aspect']}")
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = (plan["cell_area_um2"] + plan["macro_area_um2"]) / core_area
    if abs(utilization - plan["utilization"]) > UTILIZATION_TOLERANCE:
        faults.append(f"starting utilization {100 * utilization:.1f}%, target {100 * plan['utilization']:.0f}%")
    print(f"check: die {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um, aspect {aspect:.3f}, "
          f"starting utilization {100 * utilization:.1f}%")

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

    # Check the keep-outs around the macros
    halo = round(float(plan["halo_um"]) * dbu)
    zones = [(inst.getName(), inst.getBBox()) for inst in macros]
    intruders = []
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
        box = inst.getBBox()
        for name, zone in zones:
            if (box.xMax() > zone.xMin() - halo and box.xMin() < zone.xMax() + halo
                    and box.yMax() > zone.yMin() - halo and box.yMin() < zone.yMax() + halo):
                intruders.append(f"{inst.getName()} in the halo of {name}")
    if intruders:
        faults.append(f"{len(intruders)} cells inside a macro halo, such as {intruders[0]}")
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu / dbu
    print(f"check: placed utilization {100 * (cell_area + macro_area) / core_area:.1f}% "
          f"({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros)")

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
    return faults


def damage(block, plan):
    """Spoil one target of each kind, and return what the check must report."""
    dbu = block.getDbUnitsPerMicron()
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R180")
    macro.setPlacementStatus("FIRM")
    zone = macro.getBBox()
    cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced())
    cell.setPlacementStatus("PLACED")
    cell.setLocation(zone.xMax() + dbu, zone.yMin())
    pin = next(bpin for bterm in block.getBTerms() if bterm.getName() == "irq" for bpin in bterm.getBPins())
    box = pin.getBBox()
    pin.setPlacementStatus("PLACED")
    for shape in pin.getBoxes():
        odb.dbBox.destroy(shape)
    layer = block.getDataBase().getTech().findLayer("Metal3")
    odb.dbBox.create(pin, layer, 0, dbu * 50, box.dx() or dbu, dbu * 50 + (box.dy() or dbu))
    pin.setPlacementStatus("FIRM")
    return ["orientation R180", "inside a macro halo", "port irq is on the left edge"]


parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/iddingsite_ssb/placed.odb")
parser.add_argument("--plan", default="build/iddingsite_ssb/floorplan/plan.json")
parser.add_argument("--self-test", action="store_true")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
plan = json.loads(Path(args.plan).read_text())
limits = tomllib.loads((REPO / "signoff" / "iddingsite_ssb.limits.toml").read_text())
settings = flow_settings()
print(f"check: {args.odb} against {args.plan}")

if args.self_test:
    expected = damage(block, plan)
    faults = check(block, plan, settings, limits)
    missed = [words for words in expected if not any(words in fault for fault in faults)]
    for fault in faults:
        print(f"check: damaged copy: {fault}")
    if missed:
        sys.exit(f"check: FAIL, the damaged copy passed where it should fail: {missed}")
    print(f"check: PASS, the damaged copy failed on all {len(expected)} planted faults")
else:
    faults = check(block, plan, settings, limits)
    for fault in faults:
        print(f"check: {fault}")
    if faults:
        sys.exit(f"check: FAIL, {len(faults)} floorplan targets missed")
    print("check: PASS, every floorplan target met")
