# Placed cell count by unit

import argparse
import collections
import re
import sys

import odb

# Flops, macros and unit gates keep their RTL names, while the gates that ABC
# maps are numbered. Each numbered cell is given the unit of the named cells
# nearest to it through its nets, by the majority of its labelled neighbours,
# so the counts of logic cells by unit are an estimate.
UNIT = re.compile(r"^\\?(u_[a-z]+)")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--rounds", type=int, default=40)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
print(f"count: reading {args.odb}")

# Label the named cells
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
label = {}
for inst in cells:
    match = UNIT.match(inst.getName())
    if match:
        label[inst.getName()] = match[1]
named = len(label)

# Spread the labels over the nets
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    members = [iterm.getInst().getName() for iterm in net.getITerms()]
    if len(members) > 64:
        continue
    for name in members:
        neighbours[name].extend(members)
for round_number in range(args.rounds):
    found = {}
    for inst in cells:
        name = inst.getName()
        if name in label:
            continue
        votes = collections.Counter(label[other] for other in neighbours[name] if other in label)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    label.update(found)
print(f"count: {named} named cells, {len(label) - named} labelled through nets in {round_number + 1} rounds")

# Count by unit, with the cells that the flow added apart
added = re.compile(r"^(TAP_|PHY_|FILLER_|ANTENNA_|clkbuf_|clkload|delaybuf_|rebuffer|split|wire|max_cap|max_length|input|output|hold|place)")
counts = collections.Counter()
for inst in cells:
    name = inst.getName()
    if added.match(name):
        counts["(added by the flow: " + added.match(name)[1].rstrip("_") + ")"] += 1
    else:
        counts[label.get(name, "(unlabelled)")] += 1
total = sum(counts.values())
for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"{unit:40s} {count:8d} {100 * count / total:6.1f}%")
print(f"{'total standard cells':40s} {total:8d}")
if counts["(unlabelled)"] > 0.02 * total:
    sys.exit("count: more than 2% of the cells could not be given a unit")
