#!/usr/bin/env python3
"""List the nets of a SPEF whose resistor network leaves a pin apart.

Each net's connection pins (*CONN) and resistors (*RES) make a graph; a net
whose pins fall into more than one connected part is open in the layout it
was extracted from. A net with no resistor section is counted apart, as
unextracted. Prints one line for each such net and exits with 1 if there
is any, or if the file holds no net.

Usage: spef_opens.py SPEF [NETS_FILE]

With NETS_FILE, the names of the open nets are also written there, one to
a line, for the flow to route them again.
"""
import sys


def find(parent, node):
    parent.setdefault(node, node)
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    names = {}
    section = None
    net = None
    opens = []
    nets = 0

    def close():
        nonlocal nets
        if net is None:
            return
        nets += 1
        name, pins, edges, has_res = net
        parent = {}
        for a, b in edges:
            parent[find(parent, a)] = find(parent, b)
        parts = {find(parent, pin) for pin in pins}
        if len(pins) > 1 and (not has_res or len(parts) > 1):
            opens.append(name)
            detail = f"{len(parts)} parts" if has_res else "no resistor section"
            print(f"{name}: {len(pins)} pins in {detail}")

    with open(sys.argv[1]) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                close()
                key = line.split()[1]
                net = [names.get(key, key), [], [], False]
                section = None
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
                net[3] = True
            elif line.startswith("*END"):
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
            elif section == "conn" and line[:2] in ("*I", "*P"):
                net[1].append(line.split()[1])
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    net[2].append((fields[1], fields[2]))
    close()

    print(f"spef_opens: {nets} nets, {len(opens)} open")
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as out:
            out.writelines(name + "\n" for name in opens)
    if nets == 0 or opens:
        sys.exit(1)


if __name__ == "__main__":
    main()
