# Route the clock trunk at its own rule ahead of the other nets

import os
import subprocess
import sys

import odb
from openroad import Design, Tech

RULE = "clock_trunk"
results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
source = os.path.join(results, os.environ.get("TRUNK_INPUT", "5_1_grt.odb"))
target = os.path.join(results, os.environ.get("TRUNK_OUTPUT", "5_1_grt.odb"))
passes = int(os.environ.get("TRUNK_ROUTE_END_ITERATION", "20"))


def fail(message):
    print(f"Error: trunk route: {message}")
    sys.exit(1)


def trunk_nets(block):
    nets = []
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is not None and rule.getName() == RULE:
            nets.append(net)
    return nets


def wire_shapes(net):
    shapes = []
    itr = odb.dbWirePathItr()
    itr.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(item):
            shape = item.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getName(), item.point.x(), item.point.y(), path.rule is not None))
            else:
                shapes.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                               path.rule is not None))
    return sorted(shapes)


# Copy a routed wire into the same net of another database
# The decoder gives no patch rectangle to a script, so its four offsets are
# read from the wire's own entries.
def copy_wire(net, other_net):
    other_block = other_net.getBlock()
    other_tech = other_block.getDataBase().getTech()
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(other_net))
    layer = None
    kind = None
    rule = None
    pending = False
    D = odb.dbWireDecoder
    op = decoder.next()
    while op != D.END_DECODE:
        if op == D.PATH:
            if pending:
                new_path(encoder, layer, kind, rule)
            layer = other_tech.findLayer(decoder.getLayer().getName())
            kind = decoder.getWireType()
            rule = None
            pending = True
        elif op == D.RULE:
            other_rule = other_block.findNonDefaultRule(RULE)
            rule = other_rule.getLayerRule(layer)
        else:
            if pending:
                new_path(encoder, layer, kind, rule)
                pending = False
            if op == D.POINT:
                x, y = decoder.getPoint()
                encoder.addPoint(x, y)
            elif op == D.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
                encoder.addPoint(x, y, ext, 0)
            elif op == D.TECH_VIA:
                encoder.addTechVia(other_tech.findVia(decoder.getTechVia().getName()))
            elif op == D.VIA:
                encoder.addVia(copy_via(decoder.getVia(), other_block))
            elif op == D.RECT:
                entry = decoder.getJunctionId()
                codes = [wire.getOpcode(entry + index) & 31 for index in range(4)]
                if codes != [14, 11, 11, 11]:
                    fail(f"unexpected patch encoding {codes} in {net.getName()}")
                encoder.addRect(*[wire.getData(entry + index) for index in range(4)])
            else:
                fail(f"wire opcode {op} of {net.getName()} is not copied")
        op = decoder.next()
    encoder.end()


def new_path(encoder, layer, kind, rule):
    if rule is None:
        encoder.newPath(layer, kind)
    else:
        encoder.newPath(layer, kind, rule)


def copy_via(via, other_block):
    other = other_block.findVia(via.getName())
    if other is not None:
        return other
    other_tech = other_block.getDataBase().getTech()
    other = odb.dbVia_create(other_block, via.getName())
    for box in via.getBoxes():
        odb.dbBox_create(other, other_tech.findLayer(box.getTechLayer().getName()),
                         box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return other


# Set each routed trunk wire aside and give the router its shapes instead
# A wire left on a special net is deleted by detailed routing, so each wire
# is detached and its id kept on the net as the property held_wire, and
# flow/post_detail_route.tcl attaches it again. A special net with instance
# pins stops the router (DRT-0053), so the shapes go as special wiring on a
# net of their own, <net>_held. Each segment of the rule is widened by the
# rule's extra spacing, so that the other nets keep that spacing from the
# real wire.
def hold(database, nets):
    block = database.getChip().getBlock()
    tech = database.getTech()
    rule = block.findNonDefaultRule(RULE)
    spacing = {}
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and rule.getLayerRule(layer) is not None:
            spacing[layer.getName()] = max(0, rule.getLayerRule(layer).getSpacing() - layer.getSpacing())
    boxes = 0
    for net in nets:
        if block.findNet(net.getName() + "_held") is not None:
            fail(f"{net.getName()}_held exists already")
        held = odb.dbNet_create(block, net.getName() + "_held")
        held.setSpecial()
        swire = odb.dbSWire_create(held, "ROUTED")
        for shape in wire_shapes(net):
            if shape[0] == "via":
                _, name, x, y, _ = shape
                via = tech.findVia(name)
                if via is not None:
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, block.findVia(name), x, y, "NONE")
            else:
                name, x0, y0, x1, y1, ruled = shape
                extra = spacing[name] if ruled else 0
                odb.dbSBox_create(swire, tech.findLayer(name), x0 - extra, y0 - extra, x1 + extra, y1 + extra,
                                  "NONE")
            boxes += 1
        for guide in list(net.getGuides()):
            odb.dbGuide_destroy(guide)
        wire = net.getWire()
        wire.detach()
        odb.dbIntProperty_create(net, "held_wire", wire.getId())
    print(f"trunk route: {len(nets)} wires set aside, {boxes} shapes of special wiring in their place")


# Hold a trunk that is routed already, for a later detailed routing
if os.environ.get("TRUNK_ROUTE_MODE", "route") == "hold":
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    nets = trunk_nets(database.getChip().getBlock())
    if not nets or any(net.getWire() is None for net in nets):
        fail(f"a net of rule {RULE} is not routed")
    hold(database, nets)
    odb.write_db(database, target)
    print(f"trunk route: wrote {target}")
    sys.exit(0)

# Load the database twice
# The trunk is routed in the first copy, and its wires are written into the
# second, whose guides the detailed routing of the other nets needs.
tech = Tech()
design = Design(tech)
design.readDb(source)
design.evalTclString(f"set_thread_count {os.environ.get('NUM_CORES', '6')}")
block = design.getBlock()
kept = odb.dbDatabase.create()
odb.read_db(kept, source)
kept_block = kept.getChip().getBlock()

# Find the trunk nets, none of them routed yet
nets = trunk_nets(block)
if not nets:
    fail(f"no net has the rule {RULE}")
for net in nets:
    if net.getWire() is not None or odb.dbIntProperty_find(net, "held_wire") is not None:
        fail(f"{net.getName()} is routed already")

# Route the trunk alone on the upper layers
# The trunk's global route of the route stage runs on Metal2 and Metal3.
# Held there, its wires cover the Metal2 access of the pins beneath, which
# the other nets' pin access does not avoid (4,988 Metal2 shorts with the
# held wires in a trial), so the trunk is routed again globally, alone,
# from Metal4 up. Global routing with Metal5 as the lowest layer stops on
# an edge over its usage limit (GRT-0229).
hidden = 0
for net in block.getNets():
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
        hidden += 1
print(f"trunk route: {len(nets)} nets of rule {RULE}, all {hidden} guides set aside")
layers = os.environ.get("TRUNK_LAYERS", "Metal4-TopMetal1")
design.evalTclString(f"set_routing_layers -signal {layers}")
design.evalTclString("set_nets_to_route {" + " ".join(net.getName() for net in nets) + "}")
design.evalTclString("global_route -verbose")
guides = sum(len(list(net.getGuides())) for net in nets)
print(f"trunk route: {guides} guides on {layers}")
if not guides or any(not net.getGuides() for net in nets):
    fail("global routing gave a trunk net no guides")

# Detail-route the trunk
drc = os.path.join(reports, "5_1_trunk_drc.rpt")
design.evalTclString(f"detailed_route -output_drc {drc} -droute_end_iter {passes} -verbose 1")
# A command that fails inside evalTclString only prints its error, so the
# result of each step is checked here.
violations = int(design.evalTclString("detailed_route_num_drvs"))
print(f"trunk route: {violations} violations after detailed routing")
if violations:
    fail(f"the trunk has {violations} violations ({drc})")

# Copy the wires into the second database
# The copy is made before the extraction below, which reorders the wires.
for net in nets:
    other = kept_block.findNet(net.getName())
    if net.getWire() is None:
        fail(f"{net.getName()} has no wire")
    copy_wire(net, other)
    if wire_shapes(other) != wire_shapes(net):
        fail(f"the copy of {net.getName()} differs")
    for guide in list(other.getGuides()):
        odb.dbGuide_destroy(guide)
print(f"trunk route: wires of {len(nets)} nets copied, every shape the same as routed")

# Check every trunk net whole in its extracted resistor network
# The first copy is extracted, because the extractor reorders wires that the
# detailed router reads later (DRT-1010).
spef = os.path.join(results, "5_1_trunk.spef")
design.evalTclString("define_process_corner -ext_model_index 0 X")
design.evalTclString(f"extract_parasitics -ext_model_file {os.environ['RCX_RULES']}")
design.evalTclString(f"write_spef {spef}")
# The embedded interpreter's sys.executable is OpenROAD itself, so the check
# runs under python3.
opens = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "spef_opens.py")
check = subprocess.run(["python3", opens, spef], capture_output=True, text=True)
print(check.stdout + check.stderr, end="")
if check.returncode != 0:
    fail("a trunk net is open or unextracted")

# Hold the trunk in the second copy and write it
hold(kept, [kept_block.findNet(net.getName()) for net in nets])
odb.write_db(kept, target)
print(f"trunk route: wrote {target}")
