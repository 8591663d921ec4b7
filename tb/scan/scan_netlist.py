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


def plain(name):
    return name.replace("\\", "")


def kind(cell):
    return re.sub(r"_\d+$", "", cell)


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
    args = parser.parse_args()

    problems = []
    blocking = []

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
    cells = {}
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            cells[plain(match.group(4))] = match.group(2)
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
    unchained = sorted(netlist_flops - listed)
    print(f"scan: {len(netlist_flops)} flip-flops in the netlist, {len(listed)} in the chain list")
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
