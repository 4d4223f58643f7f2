# ==============================================================================
# spef_opens.py : nets whose extracted wiring leaves a pin unconnected
# ==============================================================================
# Reads a SPEF and prints, one a line, each net whose resistor network does
# not join all the pins in its *CONN section. A net with pins and no *RES
# section is listed when it has two pins or more. Used by the ECO stage after
# its router.
#
# Usage: python3 flow/lib/spef_opens.py FILE.spef
# Exit 0 with the list (possibly empty) on stdout, 2 if the file can't be read.
import sys


def opens(path):
    names = {}
    found = []
    net = None
    pins = []
    edges = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                net = line.split()[1]
                pins = []
                edges = []
                section = None
            elif net is not None and line.startswith("*CONN"):
                section = "conn"
            elif net is not None and line.startswith("*CAP"):
                section = "cap"
            elif net is not None and line.startswith("*RES"):
                section = "res"
            elif net is not None and line.startswith("*END"):
                if len(pins) > 1 and not joined(pins, edges):
                    found.append(names.get(net, net))
                net = None
                section = None
            elif section == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
                pins.append(line.split()[1])
            elif section == "res":
                parts = line.split()
                if len(parts) >= 3:
                    edges.append((parts[1], parts[2]))
    return found


def joined(pins, edges):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[find(a)] = find(b)
    roots = {find(pin) for pin in pins}
    return len(roots) == 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: spef_opens.py FILE.spef", file=sys.stderr)
        sys.exit(2)
    try:
        for name in opens(sys.argv[1]):
            print(name)
    except OSError as error:
        print(f"spef_opens: {error}", file=sys.stderr)
        sys.exit(2)
