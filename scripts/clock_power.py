#!/usr/bin/env python3
"""Split the clock network's power into its parts.

Usage: clock_power.py NETWORK.tsv POWER_DIR SPEF DEF [OUT.rst]

NETWORK.tsv is flow/clock_network.tcl's table of the judged database. POWER_DIR is the sign-off
command's power folder of the same database (instances.tsv with each instance's power, and
clocks.log, whose GROUP lines name the instances of its clock and sequential groups). SPEF is
its typical-corner extraction and DEF the database's DEF. Writes reStructuredText tables: the clock group by part, the
tree builder's buffers by level and size, the hold buffers, and the clock wire per level.
Every clock-group instance must fall in one part, and every part's instances must be in the
network table, or the script stops.
"""
import collections
import re
import sys

VDD = 1.2
FREQ = 1 / 7.5e-9

PARTS = [
    ("planned trunk", "root, spine, channel taps and their gate and register heads"),
    ("gated-clock split", "buffers that split a gated clock by channel"),
    ("clock gates", "sg13g2_slgcp_1 and the test clock mux"),
    ("tree builder, upper", "tree builder's buffers that drive buffers"),
    ("tree builder, leaves", "tree builder's buffers that drive registers"),
    ("dummy loads", "tree builder's balancing loads (clkload)"),
    ("balance cells", "post-tree delay cells and buffers between groups"),
    ("leaf fixes", "leaf buffers for far registers and leaf balancing buffers"),
    ("macro branch", "the macros' own branch, delay cells included"),
]


def part_of(name, cell, register_sinks):
    if re.match(r"clock_(trunk|spine|channel\d+|gates\d+|registers\d+)_buffer$", name):
        return "planned trunk"
    if name.startswith("macro_clock"):
        return "macro branch"
    if name.startswith("clock_balance"):
        return "balance cells"
    if name.startswith("clock_reach") or name.startswith("clock_leafpad"):
        return "leaf fixes"
    if name.startswith("clkload"):
        return "dummy loads"
    if "slgcp" in cell or "mux2" in cell:
        return "clock gates"
    if re.search(r"_(drive|home|channel\d+|registers)_buffer$", name):
        return "gated-clock split"
    if name.startswith("clkbuf"):
        return "tree builder, leaves" if register_sinks > 0 else "tree builder, upper"
    raise SystemExit(f"clock_power: no part for {name} ({cell})")


def read_tsv(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]


def read_spef_caps(path, wanted):
    """Total capacitance (pF) of each wanted net."""
    names = {}
    caps = {}
    unit = None
    with open(path) as handle:
        in_names = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                unit = float(parts[1]) * {"PF": 1.0, "FF": 1e-3}[parts[2]]
            elif line.startswith("*NAME_MAP"):
                in_names = True
            elif in_names and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip().replace("\\", "")
            if line.startswith("*D_NET"):
                in_names = False
                _, key, total = line.split()
                net = names.get(key, key).replace("\\", "")
                if net in wanted:
                    caps[net] = float(total) * unit
    if unit is None:
        raise SystemExit("clock_power: no C_UNIT in the SPEF")
    return caps


def read_def_lengths(path, wanted):
    """Routed length (um) of each wanted net, from the DEF's NETS section."""
    lengths = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise SystemExit("clock_power: no UNITS in the DEF")
    units = float(match.group(1))
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    for block in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        if net not in wanted:
            continue
        total = 0.0
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+\S+(?:\s+\d+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)", block):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(1))
            last = None
            for x, y in points:
                if last is None:
                    last = (float(x), float(y))
                    continue
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        lengths[net] = total / units
    return lengths


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit(__doc__)
    network_path, power_dir, spef_path, def_path = sys.argv[1:5]
    network = read_tsv(network_path)
    for row in network:
        for key in ("instance", "parent", "net"):
            row[key] = row[key].replace("\\", "")
    by_name = {row["instance"]: row for row in network}
    groups = {}
    with open(f"{power_dir}/clocks.log") as handle:
        for line in handle:
            if line.startswith("GROUP "):
                _, group, name = line.rstrip("\n").split(" ", 2)
                groups[name] = group
    power = {}
    for row in read_tsv(f"{power_dir}/instances.tsv"):
        power[row["instance"]] = row
    clock_group = [name for name, group in groups.items() if group == "clock"]
    if not clock_group:
        raise SystemExit("clock_power: no clock group in clocks.log")
    missing = [name for name in clock_group if name not in by_name]
    if missing:
        raise SystemExit(f"clock_power: {len(missing)} clock-group cells not in the network, e.g. {missing[:3]}")
    nets = {row["net"] for row in network if row["net"] != "-"}
    caps = read_spef_caps(spef_path, nets)
    lengths = read_def_lengths(def_path, nets)

    rows = collections.defaultdict(lambda: collections.Counter())
    cells = collections.defaultdict(collections.Counter)
    total = collections.Counter()
    # tree-builder levels: counted from the first tree-builder buffer on the path
    tree_level = {}
    for row in sorted(network, key=lambda r: int(r["level"])):
        name = row["instance"]
        parent_level = tree_level.get(row["parent"], 0)
        if name.startswith("clkbuf"):
            tree_level[name] = parent_level + 1
    level_rows = collections.defaultdict(collections.Counter)
    level_cells = collections.defaultdict(collections.Counter)
    for name in clock_group:
        row = by_name[name]
        entry = power.get(name)
        if entry is None:
            raise SystemExit(f"clock_power: {name} has no power figure")
        part = part_of(name, row["cell"], int(row["register_sinks"]))
        net = row["net"]
        wire_cap = caps.get(net, 0.0)
        length = lengths.get(net, 0.0)
        record = rows[part]
        record["count"] += 1
        record["internal"] += float(entry["internal_w"])
        record["switching"] += float(entry["switching_w"])
        record["total"] += float(entry["total_w"])
        record["wire_um"] += length
        record["wire_pf"] += wire_cap
        record["sinks"] += int(row["sinks"])
        cells[part][row["cell"]] += 1
        total["total"] += float(entry["total_w"])
        if name in tree_level:
            level = tree_level[name]
            level_rows[level]["count"] += 1
            level_rows[level]["total"] += float(entry["total_w"])
            level_rows[level]["wire_um"] += length
            level_rows[level]["sinks"] += int(row["sinks"])
            level_rows[level]["register_sinks"] += int(row["register_sinks"])
            level_cells[level][row["cell"]] += 1

    out = open(sys.argv[5], "w") if len(sys.argv) == 6 else sys.stdout
    write = lambda text="": print(text, file=out)
    write("Clock group by part (typical corner, workload; W from the sign-off power check)")
    write()
    header = ("Part", "cells", "by size", "mW", "internal", "switching", "wire mm", "wire pF")
    table = []
    for part, _ in PARTS:
        record = rows.get(part)
        if not record:
            table.append((part, "0", "-", "0.000", "0.000", "0.000", "0.00", "0.00"))
            continue
        sizes = ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in cells[part].most_common())
        table.append((part, str(record["count"]), sizes, f"{record['total'] * 1e3:.3f}",
                      f"{record['internal'] * 1e3:.3f}", f"{record['switching'] * 1e3:.3f}",
                      f"{record['wire_um'] / 1e3:.2f}", f"{record['wire_pf']:.2f}"))
    all_record = collections.Counter()
    for record in rows.values():
        all_record.update(record)
    table.append(("all", str(all_record["count"]), "-", f"{all_record['total'] * 1e3:.3f}",
                  f"{all_record['internal'] * 1e3:.3f}", f"{all_record['switching'] * 1e3:.3f}",
                  f"{all_record['wire_um'] / 1e3:.2f}", f"{all_record['wire_pf']:.2f}"))
    write_table(write, header, table)
    write()
    write("Tree builder's buffers by level below the nearest cell that is not its own (a gate, tap, balance cell or pad; level 1 is the first)")
    write()
    header = ("Level", "cells", "by size", "mW", "sinks", "register sinks", "wire mm")
    table = []
    for level in sorted(level_rows):
        record = level_rows[level]
        sizes = ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in level_cells[level].most_common())
        table.append((str(level), str(record["count"]), sizes, f"{record['total'] * 1e3:.3f}",
                      str(record["sinks"]), str(record["register_sinks"]), f"{record['wire_um'] / 1e3:.2f}"))
    write_table(write, header, table)
    write()
    # register clock pins: their internal power is the sequential group's, their load the nets'
    register_pins = sum(int(row["register_sinks"]) for row in network)
    hold = collections.Counter()
    hold_cells = collections.Counter()
    for name, entry in power.items():
        if re.match(r"hold\d+$", name) or name.startswith("eco_hold"):
            hold["count"] += 1
            hold["total"] += float(entry["total_w"])
            hold_cells[entry["cell"]] += 1
    write(f"Register clock pins on the network: {register_pins}.")
    write(f"Hold buffers (hold*): {hold['count']}, {hold['total'] * 1e3:.3f} mW "
          f"({', '.join(f'{c} {k}' for k, c in hold_cells.most_common())}).")
    # the power of the switched capacitance: wire and pins at full clock activity
    write(f"One picofarad switched every cycle costs {VDD * VDD * FREQ * 1e-12 * 1e3:.3f} mW.")
    if out is not sys.stdout:
        out.close()


def write_table(write, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    write(rule)
    write("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    write(rule)
    for row in rows:
        write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    write(rule)


if __name__ == "__main__":
    main()
