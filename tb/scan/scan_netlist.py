#!/usr/bin/env python3
"""Scan chain list check and netlist preparation"""

import argparse
import re
import sys

CHAINS = 8
FLOP = re.compile(r"sg13g2_s?df\w*$")
LATCH = re.compile(r"sg13g2_dl[hl]r?q?_\d+$")
WRAPPED = {"sg13g2_sdfrbpq_1": "cnp_scan_sdfrbpq_1", "sg13g2_sdfrbpq_2": "cnp_scan_sdfrbpq_2"}
INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+|RM_\w+)(\s+)(\\\S+|[A-Za-z_]\w*)(\s*\()")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
SPARE_FLOP = re.compile(r"spare_[a-z0-9]+_flop_\d+$")
TIES = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}
# Unused spare flip-flop ties, from the spare cell plan
SPARE_TIES = {"D": "low", "SCD": "low", "SCE": "low", "RESET_B": "high"}
SPARE_OUTPUTS = ("Q",)


def plain(name):
    return name.replace("\\", "")


def kind(cell):
    return re.sub(r"_\d+$", "", cell)


def read_instances(lines):
    cells = {}
    pins = {}
    name = None
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            name = plain(match.group(4))
            cells[name] = match.group(2)
            pins[name] = {}
            line = line[match.end():]
        if name is None:
            continue
        for pin, net in CONNECTION.findall(line):
            if net:
                pins[name][pin] = plain(net)
        if line.rstrip().endswith(");"):
            name = None
    return cells, pins


def spare_use(name, pins, ties):
    departures = []
    for pin, level in SPARE_TIES.items():
        net = pins[name].get(pin)
        if net is None:
            departures.append(f"{pin} open")
        elif ties.get(net) != level:
            departures.append(f"{pin} on {net}, not tied {level}")
    for pin in SPARE_OUTPUTS:
        if pin in pins[name]:
            departures.append(f"{pin} drives {pins[name][pin]}")
    return departures


def read_changes(path, problems):
    named = {}
    with open(path) as change_file:
        for number, line in enumerate(change_file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "net" and len(fields) == 2:
                continue
            if fields[0] not in ("connect", "move") or len(fields) != 3 or "/" not in fields[1]:
                problems.append(f"{path}:{number}: expected 'net NAME', 'connect INSTANCE/PIN NET' or 'move INSTANCE/PIN NET'")
                continue
            instance = plain(fields[1].rsplit("/", 1)[0])
            if SPARE_FLOP.match(instance):
                named.setdefault(instance, path)
    return named


def read_chains(path, problems):
    chains = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                problems.append(f"{path}:{number}: expected 'chain position instance cell'")
                continue
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), plain(fields[2]), fields[3], number))
    return chains


def chain_length(chain, entries, problems):
    # Number the flip-flops from 0 and let each latch take the position of the flip-flop after it.
    flops = 0
    for index, (position, name, cell, number) in enumerate(entries):
        if FLOP.match(cell):
            if position != flops:
                problems.append(f"line {number}: chain {chain} flip-flop {name} at position {position}, expected {flops}")
            flops += 1
        elif LATCH.match(cell):
            after = entries[index + 1] if index + 1 < len(entries) else None
            if after is None or not FLOP.match(after[2]) or after[0] != position:
                problems.append(f"line {number}: lockup latch {name} is not followed by a flip-flop at position {position}")
        else:
            problems.append(f"line {number}: chain {chain} holds {name} of cell {cell}, neither flip-flop nor latch")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--write-netlist", required=True)
    parser.add_argument("--write-lengths", required=True)
    parser.add_argument("--change", action="append", default=[], metavar="TABLE",
                        help="ECO change table whose spare flip-flops stay off the chains")
    args = parser.parse_args()

    problems = []
    blocking = []

    # read the change tables
    changed = {}
    for table in args.change:
        try:
            named = read_changes(table, problems)
        except OSError as error:
            blocking.append(f"cannot read the change table {table}: {error.strerror}")
            continue
        print(f"scan: change table {table} names {len(named)} spare flip-flops")
        for name, source in named.items():
            changed.setdefault(name, source)

    # read and check the chain list
    chains = read_chains(args.chains, problems)
    lengths = {chain: chain_length(chain, entries, problems) for chain, entries in sorted(chains.items())}
    for chain, length in lengths.items():
        latches = sum(1 for entry in chains[chain] if LATCH.match(entry[2]))
        print(f"scan: chain {chain}: {length} flip-flops, {latches} lockup latches")
    if sorted(lengths) != list(range(CHAINS)):
        blocking.append(f"the chain list holds chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    if lengths:
        spread = max(lengths.values()) - min(lengths.values())
        print(f"scan: {len(lengths)} chains, lengths {min(lengths.values())} to {max(lengths.values())}")
        if spread > 1:
            problems.append(f"chain lengths differ by {spread}, at most 1 is allowed")
    if any(length == 0 for length in lengths.values()):
        blocking.append("a chain holds no flip-flop")

    # read the netlist's cells and match them to the chain list
    with open(args.netlist) as netlist_file:
        lines = netlist_file.readlines()
    if not any(line.strip() == "endmodule" for line in lines[-5:]):
        blocking.append(f"{args.netlist} does not end in endmodule and may be cut short")
    cells, pins = read_instances(lines)
    ties = {}
    for name, cell in cells.items():
        if cell in TIES and TIES[cell][0] in pins[name]:
            ties[pins[name][TIES[cell][0]]] = TIES[cell][1]
    netlist_flops = {name for name, cell in cells.items() if FLOP.match(cell)}
    listed = set()
    resized = 0
    for chain, entries in sorted(chains.items()):
        for position, name, cell, number in entries:
            if name not in cells:
                problems.append(f"line {number}: {name} is not in the netlist")
            elif cells[name] != cell and kind(cells[name]) == kind(cell):
                resized += 1
            elif cells[name] != cell:
                problems.append(f"line {number}: {name} is a {cells[name]} in the netlist, not a {cell}")
            if FLOP.match(cell):
                if name in listed:
                    problems.append(f"line {number}: {name} stands twice in the chain list")
                listed.add(name)
    if resized:
        print(f"scan: note: {resized} chain cells have another drive strength in the netlist")
    print(f"scan: {len(netlist_flops)} flip-flops in the netlist, {len(listed)} in the chain list")

    # sort the flip-flops off the chains into unused spares, changed spares and faults
    unused = []
    untested = []
    unchained = []
    for name in sorted(netlist_flops - listed):
        if not SPARE_FLOP.match(name):
            unchained.append(name)
            continue
        departures = spare_use(name, pins, ties)
        if name in changed:
            untested.append(name)
            state = "in use" if departures else "still tied as unused"
            print(f"scan: not scan-tested: {name} ({state}, named in {changed[name]})")
        elif departures:
            problems.append(f"spare flip-flop {name} is in use ({', '.join(departures)}) and no change table names it")
        else:
            unused.append(name)
    for name in sorted(set(changed) - set(cells)):
        problems.append(f"{changed[name]} names {name}, which is not in the netlist")
    print(f"scan: off the chains: {len(unused)} unused spare flip-flops, {len(untested)} spare flip-flops "
          f"of change tables, {len(unchained)} other flip-flops")
    if unchained:
        problems.append(f"{len(unchained)} flip-flops of the netlist are in no chain, {unchained[0]} first")
    others = sorted({cells[name] for name in netlist_flops} - set(WRAPPED))
    if others:
        blocking.append(f"no delayed model for the flip-flop cells {others}")

    # give the scan flip-flops their delayed wrappers
    renamed = 0
    with open(args.write_netlist, "w") as out:
        for line in lines:
            match = INSTANCE.match(line)
            if match and match.group(2) in WRAPPED:
                line = match.group(1) + WRAPPED[match.group(2)] + line[match.end(2):]
                renamed += 1
            out.write(line)
    print(f"scan: {renamed} flip-flops take the delayed model in {args.write_netlist}")

    with open(args.write_lengths, "w") as out:
        for chain, length in sorted(lengths.items()):
            if 0 <= chain < CHAINS:
                out.write(f"+length{chain}={length}\n")

    findings = blocking + problems
    for problem in findings[:20]:
        print(f"scan: FAIL {problem}")
    if len(findings) > 20:
        print(f"scan: FAIL {len(findings) - 20} more findings")
    if blocking:
        return 2
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
