#!/usr/bin/env python3
"""Nets whose extracted parasitics leave a pin apart from the rest

Usage: spef_open_nets.py SPEF OUTPUT

Reads a SPEF and writes to OUTPUT the name of every net whose connection pins do not all
lie in one piece of its resistor network, one name a line. The detailed router may join
two wires through a pin's shape, which the extraction does not count as a conductor, so
that the net reads open. The ECO (flow/eco.tcl) routes these nets again. Exits 1 when the
file holds no D_NET section, a section without its end or a line that cannot be read.
"""

import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    names = {}
    nets = 0
    open_nets = []
    section = None
    net = None
    pins = []
    edges = []
    with open(sys.argv[1]) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section == "names" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1]
                continue
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                net = names.get(words[1], words[1])
                pins = []
                edges = []
                section = None
                nets += 1
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                if net is None:
                    print(f"spef_open_nets: *END without *D_NET in {sys.argv[1]}")
                    return 1
                if not connected(pins, edges):
                    open_nets.append(net)
                net = None
                section = None
            elif section == "*CONN" and key in ("*I", "*P"):
                pins.append(words[1])
            elif section == "*RES":
                if len(words) < 4:
                    print(f"spef_open_nets: unreadable resistor line in {net}: {line.strip()}")
                    return 1
                edges.append((words[1], words[2]))
    if nets == 0:
        print(f"spef_open_nets: no D_NET section in {sys.argv[1]}")
        return 1
    if net is not None:
        print(f"spef_open_nets: the section of {net} has no *END in {sys.argv[1]}")
        return 1
    with open(sys.argv[2], "w") as output:
        for name in open_nets:
            output.write(name + "\n")
    print(f"spef_open_nets: {nets} nets, {len(open_nets)} with a pin apart: {' '.join(open_nets) or 'none'}")
    return 0


def connected(pins, edges):
    """True when every pin lies in the piece of the network that holds the first one."""
    if len(pins) < 2:
        return True
    neighbours = {}
    for one, other in edges:
        neighbours.setdefault(one, []).append(other)
        neighbours.setdefault(other, []).append(one)
    seen = {pins[0]}
    stack = [pins[0]]
    while stack:
        node = stack.pop()
        for other in neighbours.get(node, []):
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return all(pin in seen for pin in pins)


if __name__ == "__main__":
    sys.exit(main())
