# Spacing between the clock trunk and the other nets
"""Measure the edge distance from every routed shape of the clock trunk
(the nets of rule clock_trunk, or with --names the spine and rib nets by
name) to the wires and vias of every other net on the same layer, and
count the pairs of nets closer than the layer's minimum spacing and,
where the trunk's segment is of the rule, closer than the rule's spacing.
A trunk net without the rule (routed at the default rule) has every
segment measured against the rule's spacing.
Instance pins and obstructions are not measured, and the distance takes
no spacing table into account. Exits with 1 if any pair is below the
minimum spacing, or with --rule below the rule's spacing as well.

Usage: openroad -python trunk_spacing.py ODB [--names] [--rule]
"""
import math
import re
import sys
from collections import Counter, defaultdict

import odb

RULE = "clock_trunk"
NAMES = re.compile(r"^clock_(trunk_root|spine_\d+|rib_\d+_(up|down)_\d+)(_net\d*)?$")
CELL = 10000


def wire_shapes(net, every_segment=False):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = item.point.x(), item.point.y()
                for box in via.getBoxes():
                    if box.getTechLayer().getType() == "ROUTING":
                        shapes.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                                       x + box.xMax(), y + box.yMax(), False))
            else:
                box = shape.getBox()
                shapes.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                               every_segment or path.rule is not None))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getType() == "ROUTING":
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), False))
    return shapes


def distance(a, b):
    dx = max(0, a[1] - b[3], b[1] - a[3])
    dy = max(0, a[2] - b[4], b[2] - a[4])
    return math.hypot(dx, dy)


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    tech = db.getTech()
    rule = block.findNonDefaultRule(RULE)
    if rule is None:
        print(f"trunk_spacing: no rule {RULE} in the block")
        sys.exit(1)
    minimum = {}
    ruled = {}
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING":
            minimum[layer.getName()] = layer.getSpacing()
            layer_rule = rule.getLayerRule(layer)
            ruled[layer.getName()] = layer_rule.getSpacing() if layer_rule else layer.getSpacing()

    if "--names" in sys.argv:
        trunk = [net for net in block.getNets() if NAMES.match(net.getName())]
    else:
        trunk = [net for net in block.getNets()
                 if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == RULE]
    if not trunk:
        print("trunk_spacing: no trunk net found")
        sys.exit(1)
    reach = max(ruled.values())
    grid = defaultdict(list)
    count = 0
    for net in trunk:
        for shape in wire_shapes(net, net.getNonDefaultRule() is None):
            count += 1
            for gx in range((shape[1] - reach) // CELL, (shape[3] + reach) // CELL + 1):
                for gy in range((shape[2] - reach) // CELL, (shape[4] + reach) // CELL + 1):
                    grid[(shape[0], gx, gy)].append((net.getName(), shape))
    print(f"trunk_spacing: {len(trunk)} trunk nets, {count} shapes")

    names = {net.getName() for net in trunk}
    closest = {}
    measured = 0
    for net in block.getNets():
        if net.getName() in names:
            continue
        shapes = special_shapes(net) if net.isSpecial() else wire_shapes(net)
        measured += 1
        for shape in shapes:
            for gx in range(shape[1] // CELL, shape[3] // CELL + 1):
                for gy in range(shape[2] // CELL, shape[4] // CELL + 1):
                    for name, own in grid.get((shape[0], gx, gy), ()):
                        gap = distance(shape, own)
                        key = (name, net.getName(), shape[0], own[5])
                        if gap < closest.get(key, (math.inf,))[0]:
                            closest[key] = (gap, shape, own)
    print(f"trunk_spacing: {measured} other nets measured")

    below_minimum = Counter()
    below_rule = Counter()
    examples = []
    for (name, other, layer, of_rule), (gap, shape, own) in sorted(closest.items()):
        if gap < minimum[layer]:
            below_minimum[layer] += 1
            examples.append(f"{name} and {other} on {layer}: {gap / 1000:.3f} um, minimum "
                            f"{minimum[layer] / 1000:.3f} um")
        elif of_rule and gap < ruled[layer]:
            below_rule[layer] += 1
    for layer in minimum:
        if below_minimum[layer] or below_rule[layer]:
            print(f"trunk_spacing: {layer}: {below_minimum[layer]} net pairs below the minimum spacing "
                  f"({minimum[layer] / 1000:.3f} um), {below_rule[layer]} more below the rule's "
                  f"{ruled[layer] / 1000:.3f} um")
    for line in examples[:20]:
        print(f"trunk_spacing: {line}")
    total_minimum = sum(below_minimum.values())
    total_rule = sum(below_rule.values())
    print(f"trunk_spacing: {total_minimum} net pairs below the minimum spacing, {total_rule} more below the "
          f"rule's spacing")
    if total_minimum or ("--rule" in sys.argv and total_rule):
        sys.exit(1)


if __name__ == "__main__":
    main()
