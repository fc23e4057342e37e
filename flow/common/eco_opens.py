# Nets whose extracted wiring does not join all their pins
# Reads a SPEF from the router's layout and writes the names of the nets whose
# resistor network leaves a pin apart, one a line. OpenRCX leaves a branch of
# some routed nets out of the network, so these nets are routed again before
# the ECO's extraction.

import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def open_nets(path):
    names, opens, nets = {}, [], 0
    section, net, pins, parent = None, None, [], {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word == "*NAME_MAP":
                section = "map"
                continue
            if word == "*D_NET":
                section, net, pins, parent = "net", fields[1], [], {}
                nets += 1
                continue
            if section == "map" and word.startswith("*") and len(fields) == 2:
                names[word] = fields[1]
                continue
            if section in ("net", "conn", "cap", "res"):
                if word == "*CONN":
                    section = "conn"
                elif word == "*CAP":
                    section = "cap"
                elif word == "*RES":
                    section = "res"
                elif word == "*END":
                    roots = {find(parent, pin) for pin in pins}
                    if len(roots) > 1:
                        opens.append(names.get(net, net))
                    section = None
                elif section == "conn" and word in ("*P", "*I"):
                    pins.append(fields[1])
                    find(parent, fields[1])
                elif section == "res" and len(fields) >= 4:
                    parent[find(parent, fields[1])] = find(parent, fields[2])
    if nets == 0:
        sys.exit(f"eco_opens: no net in {path}")
    return opens


if len(sys.argv) != 3:
    sys.exit("usage: eco_opens.py SPEF OUT")
found = open_nets(sys.argv[1])
with open(sys.argv[2], "w") as out:
    out.writelines(f"{name}\n" for name in found)
print(f"eco_opens: {len(found)} nets with a pin apart in {sys.argv[1]}" + (f": {' '.join(found[:10])}" if found else ""))
