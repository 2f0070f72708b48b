# Current on the clock trunk's wires against the technology's density limits
#
# The plan gave the trunk's spine and ribs a wide rule (twice the width and
# spacing), which lowers the current density in their wires and the
# coupling onto them; sign-off measures neither. The trunk is routed at the
# default rule, so this script estimates the current that each trunk net
# carries and compares it with what its narrowest wire and a single via cut
# may carry by the technology LEF's DCCURRENTDENSITY AVERAGE figures.
#
# The estimate is conservative: the whole net's extracted capacitance C is
# charged once a cycle, I = C x V x f at the fast corner's 1.32 V, and the
# whole of that current is taken to pass through the net's narrowest wire on
# each layer it uses and through one cut. A clock wire carries that charge
# in both directions, so an average limit stated for one direction is the
# stricter reading. No limit for alternating or peak current is given in the
# LEF, and none is checked.
#
# Usage: openroad -python -exit scripts/trunk_current.py --tree CTS_ODB
#        --routed FINAL_ODB --spef FINAL_SPEF [--self-test]
# The trunk nets are those of the clock_trunk rule in the clock tree's
# database (the route stage drops the rule before detailed routing).

import argparse
import re
import sys
from pathlib import Path

import odb

VOLTAGE = 1.32
FREQUENCY = 117.5e6
RULE = "clock_trunk"


def trunk_names(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    names = set()
    for net in db.getChip().getBlock().getNets():
        rule = net.getNonDefaultRule()
        if rule is not None and rule.getName() == RULE:
            names.add(net.getName())
    return names


def spef_caps(path, names):
    """Total capacitance in pF of each named net, from a SPEF."""
    caps = {}
    index = {}
    unit = None
    in_map = False
    wanted = {re.sub(r"\\", "", name) for name in names}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*\d+\s", line):
                key, name = line.split(maxsplit=1)
                index[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                _, ref, cap = line.split()[:3]
                name = re.sub(r"\\", "", index.get(ref, ref))
                if name in wanted:
                    if unit is None:
                        sys.exit("trunk_current: FAIL, no *C_UNIT line ahead of the nets in the SPEF")
                    caps[name] = float(cap) * unit
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                in_map = False
    return caps


def layer_limits(tech):
    """Current in mA that the narrowest wire of each routing layer, and one cut of each cut layer, may carry."""
    lef = Path(tech).read_text()
    limits = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef, re.S | re.M):
        name, body = match[1], match[2]
        density = re.search(r"DCCURRENTDENSITY AVERAGE ([\d.]+)", body)
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not density or not kind:
            continue
        if kind[1] == "ROUTING":
            width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)[1])
            limits[name] = float(density[1]) * width
        elif kind[1] == "CUT":
            limits[name] = float(density[1])
    return limits


def used_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            layers.add(decoder.getLayer().getName())
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None:
                    layers.add(layer.getName())
    return layers


parser = argparse.ArgumentParser()
parser.add_argument("--tree", required=True, help="clock tree database, where the trunk nets carry their rule")
parser.add_argument("--routed", required=True, help="routed database")
parser.add_argument("--spef", required=True, help="extracted parasitics of the routed database, in pF")
parser.add_argument("--tech", default="/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
parser.add_argument("--self-test", action="store_true", help="scale every capacitance by 20, which must fail")
args = parser.parse_args()

for path in (args.tree, args.routed, args.spef, args.tech):
    if not Path(path).is_file():
        sys.exit(f"trunk_current: FAIL, {path} is missing")
names = trunk_names(args.tree)
if not names:
    sys.exit(f"trunk_current: FAIL, no net of the {RULE} rule in {args.tree}")
limits = layer_limits(args.tech)
db = odb.dbDatabase.create()
odb.read_db(db, args.routed)
block = db.getChip().getBlock()
scale = 20.0 if args.self_test else 1.0

# The repairs after routing insert buffers on trunk nets, which renames the
# part that keeps the long wire to NAME_net or NAME_net_...: each part counts
parts = {}
for net in block.getNets():
    base = re.sub(r"_net(_.*)?$", "", net.getName())
    if base in names:
        parts.setdefault(base, []).append(net)
caps = spef_caps(args.spef, {net.getName() for nets in parts.values() for net in nets})

worst = None
faults = []
judged = 0
for name in sorted(names):
    if name not in parts:
        faults.append(f"{name} is missing from the routed database")
        continue
    for net in parts[name]:
        plain = re.sub(r"\\", "", net.getName())
        layers = used_layers(net)
        if not layers:
            faults.append(f"{net.getName()} has no routed wire")
            continue
        if plain not in caps:
            faults.append(f"{net.getName()} is missing from the SPEF")
            continue
        judged += 1
        current = scale * caps[plain] * 1e-12 * VOLTAGE * FREQUENCY * 1e3
        for layer in sorted(layers):
            if layer not in limits:
                faults.append(f"{net.getName()} uses {layer}, which has no current limit in the LEF")
                continue
            ratio = current / limits[layer]
            if worst is None or ratio > worst[0]:
                worst = (ratio, net.getName(), layer, current, limits[layer], caps[plain] * scale)
            if ratio > 1:
                faults.append(f"{net.getName()}: {current:.3f} mA on {layer}, at most {limits[layer]:.3f} mA")

print(f"trunk_current: {len(names)} trunk nets in {judged} routed parts, I = C x {VOLTAGE} V x {FREQUENCY / 1e6} MHz through the narrowest wire "
      f"of each layer and one cut" + (" (self-test: capacitance x 20)" if args.self_test else ""))
if worst:
    ratio, name, layer, current, limit, cap = worst
    print(f"trunk_current: worst {name}, {cap:.3f} pF, {current:.3f} mA on {layer} against {limit:.3f} mA "
          f"({100 * ratio:.0f}% of the limit)")
for fault in faults[:20]:
    print(f"trunk_current: {fault}")
if args.self_test:
    if faults:
        print(f"trunk_current: PASS, the scaled copy failed on {len(faults)} wires or cuts")
        sys.exit(0)
    sys.exit("trunk_current: FAIL, the scaled copy passed")
if faults:
    sys.exit(f"trunk_current: FAIL, {len(faults)} wires or cuts over their limit")
print("trunk_current: PASS, every trunk wire and cut within its limit")
