#!/usr/bin/env python3
# Hand-off view consistency

import os
import re
import sys

CELL = "cnp"
MODES = ["func", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LIBRARIES = {f"cnp_{mode}_{corner}": mode for mode in MODES for corner in CORNERS}
SIGNAL_LAYERS = {"Metal2", "Metal3"}
SUPPLY_LAYER = "TopMetal1"
TOLERANCE = 0.0005
AREA_TOLERANCE = 0.01
PERIOD_TOLERANCE = 0.0001

# clock periods (ns) and held pins of each mode, as the integration notes give them
MODE_CLOCKS = {"func": {"clk": 7.5, "ring_clk": 40.0}, "shift": {"clk": 50.0}, "capture": {"clk": 50.0}}
MODE_HELD = {"func": {"test_mode": "0", "scan_en": "0"}, "shift": {"test_mode": "1", "scan_en": "1"},
             "capture": {"test_mode": "1", "scan_en": "0"}}

results = []


class ViewError(Exception):
    pass


def report(passed, what):
    results.append(passed)
    print(f"check_views: {'PASS' if passed else 'FAIL'} {what}", flush=True)


def summary(differences):
    shown = "; ".join(differences[:3])
    if len(differences) > 3:
        shown += f"; and {len(differences) - 3} more"
    return shown


def bits(ports):
    expanded = {}
    for name, (direction, span) in ports.items():
        if span is None:
            expanded[name] = direction
        else:
            for index in range(min(span), max(span) + 1):
                expanded[f"{name}[{index}]"] = direction
    return expanded


def open_view(path):
    if not os.path.isfile(path):
        raise ViewError("file missing")
    return open(path, errors="replace")


# LEF reader

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "OUTPUT TRISTATE": "output", "INOUT": "inout"}
LEF_IGNORED = ("CLASS", "SYMMETRY", "SITE", "PROPERTY", "SHAPE", "ANTENNA", "TAPERRULE", "MUSTJOIN",
               "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ViewError(f"{where}: '{text}' is not a number")


def read_lef(path):
    lef = {"macros": [], "size": None, "origin": None, "foreign": None, "pins": {}}
    with open_view(path) as lines:
        text = lines.read()
    lef["top_metal2"] = re.search(r"\bTopMetal2\b", text) is not None
    busbits = re.search(r"^\s*BUSBITCHARS\s+\"(..)\"\s*;", text, re.M)
    if busbits and busbits.group(1) != "[]":
        raise ViewError(f"BUSBITCHARS \"{busbits.group(1)}\" where this check reads []")

    section = "library"
    pin = None
    layer = None
    for line_number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        where = f"line {line_number}"
        if not line:
            continue
        fields = line.rstrip(";").split()
        keyword = fields[0]

        # Read the library header
        if section == "library":
            if keyword == "MACRO" and len(fields) == 2:
                lef["macros"].append(fields[1])
                section = "macro" if fields[1] == CELL else "other macro"
            continue
        if section == "other macro":
            if line == f"END {lef['macros'][-1]}":
                section = "library"
            continue

        # Read the macro body
        if section == "macro":
            if keyword == "SIZE" and len(fields) == 4 and fields[2] == "BY":
                lef["size"] = (number(fields[1], where), number(fields[3], where))
            elif keyword == "ORIGIN" and len(fields) == 3:
                lef["origin"] = (number(fields[1], where), number(fields[2], where))
            elif keyword == "FOREIGN" and len(fields) in (4, 5):
                lef["foreign"] = (fields[1], number(fields[2], where), number(fields[3], where))
            elif keyword == "PIN" and len(fields) == 2:
                pin = {"name": fields[1], "direction": None, "use": "SIGNAL", "shapes": []}
                if pin["name"] in lef["pins"]:
                    raise ViewError(f"{where}: pin {pin['name']} given twice")
                section = "pin"
            elif keyword == "OBS" and len(fields) == 1:
                section = "obstruction"
            elif line == f"END {CELL}":
                section = "done"
            elif keyword.startswith(LEF_IGNORED):
                pass
            else:
                raise ViewError(f"{where} not understood: {line}")
        elif section == "pin":
            if keyword == "DIRECTION":
                direction = " ".join(fields[1:])
                if direction not in LEF_DIRECTIONS:
                    raise ViewError(f"{where}: direction {direction} of pin {pin['name']} not read by this check")
                pin["direction"] = LEF_DIRECTIONS[direction]
            elif keyword == "USE" and len(fields) == 2:
                pin["use"] = fields[1]
            elif keyword == "PORT" and len(fields) == 1:
                section = "port"
                layer = None
            elif line == f"END {pin['name']}":
                lef["pins"][pin["name"]] = pin
                section = "macro"
            elif keyword.startswith(LEF_IGNORED):
                pass
            else:
                raise ViewError(f"{where} not understood in pin {pin['name']}: {line}")
        elif section == "port":
            if keyword == "LAYER" and len(fields) == 2:
                layer = fields[1]
            elif keyword == "RECT" and len(fields) == 5 and layer is not None:
                box = tuple(number(value, where) for value in fields[1:5])
                pin["shapes"].append((layer, box))
            elif line == "END":
                section = "pin"
            elif keyword.startswith(LEF_IGNORED):
                pass
            else:
                raise ViewError(f"{where} not understood in pin {pin['name']}: {line}")
        elif section == "obstruction":
            if line == "END":
                section = "macro"
        elif section == "done":
            continue

    # Split signal and supply pins
    if lef["macros"].count(CELL) != 1:
        raise ViewError(f"{lef['macros'].count(CELL)} MACRO {CELL} found, expected one")
    if section != "done":
        raise ViewError(f"MACRO {CELL} not closed (reading stopped in {section})")
    if lef["size"] is None:
        raise ViewError(f"MACRO {CELL} has no SIZE")
    ports = {}
    supplies = {}
    for name, pin in lef["pins"].items():
        if pin["direction"] is None:
            raise ViewError(f"pin {name} has no DIRECTION")
        if not pin["shapes"]:
            raise ViewError(f"pin {name} has no RECT")
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = pin
            continue
        found = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", name)
        if found:
            bus, index = found.group(1), int(found.group(2))
            ports.setdefault(bus, (pin["direction"], set()))
            if not isinstance(ports[bus][1], set):
                raise ViewError(f"{bus} is both a bus and a single pin")
            if ports[bus][0] != pin["direction"]:
                raise ViewError(f"bus {bus} has pins of both directions {ports[bus][0]} and {pin['direction']}")
            ports[bus][1].add(index)
        elif re.fullmatch(r"[A-Za-z_]\w*", name):
            if name in ports:
                raise ViewError(f"{name} is both a bus and a single pin")
            ports[name] = (pin["direction"], None)
        else:
            raise ViewError(f"pin name {name} not read by this check")
    for name, (direction, indices) in ports.items():
        if indices is None:
            continue
        if indices != set(range(min(indices), max(indices) + 1)):
            raise ViewError(f"bus {name} has gaps in its bits {sorted(indices)}")
        ports[name] = (direction, (max(indices), min(indices)))
    if not ports:
        raise ViewError("no signal pins")
    if not supplies:
        raise ViewError("no POWER or GROUND pins")
    lef["ports"] = ports
    lef["supplies"] = supplies
    return lef


# Verilog reader

def read_verilog(path):
    with open_view(path) as lines:
        header = None
        statement = ""
        declared = {}
        for line_number, raw in enumerate(lines, 1):
            line = raw.split("//", 1)[0].strip()
            where = f"line {line_number}"

            # Find the module header
            if header is None:
                if statement or re.match(rf"module\s+{CELL}\b", line):
                    statement += " " + line
                    if ";" in statement:
                        found = re.fullmatch(rf"\s*module\s+{CELL}\s*\((.*)\)\s*;\s*", statement)
                        if not found:
                            raise ViewError(f"module {CELL} header ending at {where} not understood")
                        header = [name.strip() for name in found.group(1).split(",")]
                        statement = ""
                elif line_number > 1000:
                    raise ViewError(f"no module {CELL} in the first 1000 lines")
                continue

            # Read the port declarations, stopping at the first other line
            if not line and not statement:
                continue
            if not statement and not re.match(r"(input|output|inout)\b", line):
                break
            statement += " " + line
            if ";" not in statement:
                continue
            found = re.fullmatch(r"\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);\s*", statement)
            if not found:
                raise ViewError(f"declaration ending at {where} not understood: {statement.strip()}")
            direction = found.group(1)
            span = None if found.group(2) is None else (int(found.group(2)), int(found.group(3)))
            for name in found.group(4).split(","):
                name = name.strip()
                if not re.fullmatch(r"[A-Za-z_]\w*", name):
                    raise ViewError(f"port name '{name}' at {where} not read by this check")
                if name in declared:
                    raise ViewError(f"port {name} declared twice")
                declared[name] = (direction, span)
            statement = ""
    if header is None:
        raise ViewError(f"no module {CELL} header")
    if statement:
        raise ViewError(f"declaration not closed: {statement.strip()}")
    if not declared:
        raise ViewError("no port declarations")
    missing = sorted(set(header) - set(declared))
    extra = sorted(set(declared) - set(header))
    if missing or extra:
        raise ViewError(f"header and declarations differ (undeclared {missing}, not in header {extra})")
    return declared


# Liberty reader

def read_liberty(path):
    with open_view(path) as lines:
        text = lines.read()
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)

    # Build the group tree
    root = {"kind": "file", "name": "", "attributes": {}, "groups": [], "complex": []}
    stack = [root]
    for line_number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        group = re.fullmatch(r"(\w+)\s*\(\s*(.*?)\s*\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*([^;]*?)\s*;?", line)
        complex_attribute = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", line)
        if group:
            node = {"kind": group.group(1), "name": group.group(2).strip('"'), "attributes": {}, "groups": [],
                    "complex": [], "line": line_number}
            stack[-1]["groups"].append(node)
            stack.append(node)
        elif re.fullmatch(r"\}\s*;?", line):
            if len(stack) == 1:
                raise ViewError(f"line {line_number}: unmatched closing brace")
            stack.pop()
        elif simple:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip('"')
        elif complex_attribute:
            arguments = [argument.strip().strip('"') for argument in complex_attribute.group(2).split(",")]
            stack[-1]["complex"].append((complex_attribute.group(1), arguments))
        else:
            raise ViewError(f"line {line_number} not understood: {line}")
    if len(stack) != 1:
        raise ViewError(f"group {stack[-1]['kind']}({stack[-1]['name']}) from line {stack[-1]['line']} not closed")
    libraries = [node for node in root["groups"] if node["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{len(libraries)} library groups, expected one")
    library = libraries[0]

    # Read the bus types
    types = {}
    for node in library["groups"]:
        if node["kind"] != "type":
            continue
        try:
            width, start, end = (int(node["attributes"][key]) for key in ("bit_width", "bit_from", "bit_to"))
        except (KeyError, ValueError):
            raise ViewError(f"type {node['name']} at line {node['line']} lacks an integer "
                            "bit_width, bit_from or bit_to")
        if width != abs(start - end) + 1:
            raise ViewError(f"type {node['name']}: bit_width {width} does not match bit_from {start} bit_to {end}")
        types[node["name"]] = (start, end)

    # Read the cell pins and buses
    cells = [node["name"] for node in library["groups"] if node["kind"] == "cell"]
    cell = next((node for node in library["groups"] if node["kind"] == "cell" and node["name"] == CELL), None)
    if cell is None:
        raise ViewError(f"no cell({CELL}), cells found {cells}")
    pins = {}
    for node in cell["groups"]:
        if node["kind"] not in ("pin", "bus", "pg_pin"):
            if node["kind"] == "bundle":
                raise ViewError(f"{node['kind']}({node['name']}) at line {node['line']} not read by this check")
            continue
        direction = node["attributes"].get("direction")
        if node["kind"] != "pg_pin" and direction not in ("input", "output", "inout"):
            raise ViewError(f"{node['kind']}({node['name']}) at line {node['line']} has direction {direction}")
        span = None
        if node["kind"] == "bus":
            bus_type = node["attributes"].get("bus_type")
            if bus_type not in types:
                raise ViewError(f"bus({node['name']}) at line {node['line']} has unknown bus_type {bus_type}")
            span = types[bus_type]
            for member in node["groups"]:
                if member["kind"] != "pin":
                    continue
                found = re.fullmatch(rf"{re.escape(node['name'])}\[(\d+)\]", member["name"])
                if not found or not min(span) <= int(found.group(1)) <= max(span):
                    raise ViewError(f"pin({member['name']}) at line {member['line']} is no bit of bus {node['name']}")
                if member["attributes"].get("direction") != direction:
                    raise ViewError(f"pin({member['name']}) at line {member['line']} has direction "
                                    f"{member['attributes'].get('direction')}, its bus {direction}")
        for name in node["name"].split(","):
            name = name.strip().strip('"')
            if name in pins:
                raise ViewError(f"pin {name} given twice")
            pins[name] = {"kind": node["kind"], "direction": direction, "span": span,
                          "attributes": node["attributes"], "groups": node["groups"]}
    if not pins:
        raise ViewError(f"cell({CELL}) has no pins")
    voltages = {arguments[0]: arguments[1] for name, arguments in library["complex"]
                if name == "voltage_map" and len(arguments) == 2}
    return {"library": library["name"], "cells": cells, "pins": pins, "voltages": voltages,
            "area": cell["attributes"].get("area"), "comment": library["attributes"].get("comment")}


def arcs(pin):
    found = [node["attributes"] for node in pin["groups"] if node["kind"] == "timing"]
    for member in pin["groups"]:
        if member["kind"] == "pin":
            found += [node["attributes"] for node in member["groups"] if node["kind"] == "timing"]
    return found


# SDC reader, for the clocks and held pins that write_sdc gives

SDC_CLOCK = re.compile(r"create_clock -name (\S+) -period ([\d.]+)(?: -waveform \{[^}]*\})? \[get_ports \{(\S+)\}\]")
SDC_CASE = re.compile(r"set_case_analysis (0|1) \[get_ports \{(\S+)\}\]")


def read_sdc(path):
    clocks = {}
    held = {}
    with open_view(path) as lines:
        for line_number, raw in enumerate(lines, 1):
            line = raw.strip()
            if line.startswith("create_clock"):
                found = SDC_CLOCK.fullmatch(line)
                if not found:
                    raise ViewError(f"line {line_number} not understood: {line}")
                if found.group(3) in clocks:
                    raise ViewError(f"line {line_number}: second clock on port {found.group(3)}")
                clocks[found.group(3)] = float(found.group(2))
            elif line.startswith("set_case_analysis"):
                found = SDC_CASE.fullmatch(line)
                if not found:
                    raise ViewError(f"line {line_number} not understood: {line}")
                held[found.group(2)] = found.group(1)
    if not clocks:
        raise ViewError("no create_clock")
    return {"clocks": clocks, "held": held}


# DEF reader

def read_def(path):
    units = None
    with open_view(path) as lines:
        for line_number, raw in enumerate(lines, 1):
            line = raw.strip()
            if line.startswith("UNITS"):
                found = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if not found:
                    raise ViewError(f"line {line_number} not understood: {line}")
                units = int(found.group(1))
            elif line.startswith("DIEAREA"):
                found = re.fullmatch(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
                if not found:
                    raise ViewError(f"line {line_number} not understood (two-point DIEAREA expected): {line}")
                if units is None:
                    raise ViewError("DIEAREA comes before UNITS DISTANCE MICRONS")
                return tuple(int(value) / units for value in found.groups())
            elif re.match(r"(COMPONENTS|ROW|TRACKS|PINS|NETS)\b", line) or line_number > 10000:
                break
    raise ViewError("no DIEAREA in the header")


# Compare one port map against another

def compare_ports(ports, reference, name, reference_name, exact_ranges):
    differences = []
    for port in sorted(set(ports) | set(reference)):
        if port not in ports:
            differences.append(f"{port} missing from {name}")
            continue
        if port not in reference:
            differences.append(f"{port} in {name} but not in {reference_name}")
            continue
        (direction, span), (reference_direction, reference_span) = ports[port], reference[port]
        if direction != reference_direction:
            differences.append(f"{port} is {direction} in {name}, {reference_direction} in {reference_name}")
        if (span is None) != (reference_span is None):
            differences.append(f"{port} is a bus in only one of {name} and {reference_name}")
        elif span is not None:
            same = span == reference_span if exact_ranges else sorted(span) == sorted(reference_span)
            if not same:
                differences.append(f"{port} is [{span[0]}:{span[1]}] in {name}, "
                                   f"[{reference_span[0]}:{reference_span[1]}] in {reference_name}")
    if set(bits(ports)) != set(bits(reference)) and not differences:
        differences.append("bit sets differ")
    return differences


def liberty_signals(liberty, supply_names):
    return {name: (pin["direction"], pin["span"]) for name, pin in liberty["pins"].items()
            if name not in supply_names and pin["kind"] != "pg_pin"}


def main(handoff):
    paths = {
        "lef": "lef/cnp.lef",
        "netlist": "netlist/cnp.v",
        "pg netlist": "netlist/cnp.pg.v",
        "def": "cnp.def",
    }
    paths.update({library: f"lib/{library}.lib" for library in LIBRARIES})
    paths.update({f"sdc {mode}": f"sdc/cnp_{mode}.sdc" for mode in MODES})
    readers = {"lef": read_lef, "netlist": read_verilog, "pg netlist": read_verilog, "def": read_def}
    readers.update({library: read_liberty for library in LIBRARIES})
    readers.update({f"sdc {mode}": read_sdc for mode in MODES})

    # Read every view
    views = {}
    for key, relative in paths.items():
        try:
            views[key] = readers[key](os.path.join(handoff, relative))
        except (ViewError, OSError) as error:
            report(False, f"read {relative}: {error}")
            continue
        view = views[key]
        if key == "lef":
            supplies = " ".join(sorted(view["supplies"]))
            detail = f"MACRO {CELL}, {len(bits(view['ports']))} signal bits, supplies {supplies}"
        elif key == "def":
            detail = f"DIEAREA ({view[0]:g} {view[1]:g}) ({view[2]:g} {view[3]:g}) um"
        elif key in LIBRARIES:
            detail = f"library {view['library']}, cell {CELL}, {len(view['pins'])} pin and bus groups"
        elif key.startswith("sdc "):
            periods = ", ".join(f"{port} {period:g} ns" for port, period in sorted(view["clocks"].items()))
            held = " ".join(f"{port} {value}" for port, value in sorted(view["held"].items()))
            detail = f"clocks {periods}, case analysis {held or 'none'}"
        else:
            detail = f"module {CELL}, {len(view)} ports, {len(bits(view))} bits"
        report(True, f"read {relative}: {detail}")

    def run(what, needs, check):
        unread = [paths[key] for key in needs if key not in views]
        if unread:
            report(False, f"{what}: not run, unreadable {' '.join(unread)}")
            return
        differences = check()
        report(not differences, what + (f": {summary(differences)}" if differences else ""))

    supply_names = set(views["lef"]["supplies"]) if "lef" in views else {"VDD", "VSS"}

    # Compare LEF and netlist pins
    run("pins of lef/cnp.lef against netlist/cnp.v", ["lef", "netlist"],
        lambda: compare_ports(views["lef"]["ports"], views["netlist"], "lef/cnp.lef", "netlist/cnp.v", False))

    # Compare each Liberty with the netlist
    for library in LIBRARIES:
        run(f"pins of lib/{library}.lib against netlist/cnp.v", [library, "netlist"],
            lambda library=library: compare_ports(liberty_signals(views[library], supply_names), views["netlist"],
                                                  f"lib/{library}.lib", "netlist/cnp.v", True))

    # Check supplies in the netlists
    def supplies_in_netlists():
        differences = []
        pg_netlist = views["pg netlist"]
        for name, pin in sorted(views["lef"]["supplies"].items()):
            if name not in pg_netlist:
                differences.append(f"{name} is no port of netlist/cnp.pg.v")
            elif pg_netlist[name] != (pin["direction"], None):
                differences.append(f"{name} is {pg_netlist[name][0]} in netlist/cnp.pg.v, {pin['direction']} in LEF")
            if name in views["netlist"]:
                differences.append(f"{name} is a port of netlist/cnp.v")
            if name in views["lef"]["ports"]:
                differences.append(f"{name} is also a LEF signal pin")
        signals = {name: port for name, port in pg_netlist.items() if name not in supply_names}
        differences += compare_ports(signals, views["netlist"], "netlist/cnp.pg.v", "netlist/cnp.v", True)
        return differences

    run(f"ports of netlist/cnp.pg.v against netlist/cnp.v and supply pins {' '.join(sorted(supply_names))}",
        ["lef", "netlist", "pg netlist"],
        supplies_in_netlists)

    # Check supplies in the Liberty files
    def supplies_in_liberty():
        # Each supply must be a pg_pin with its voltage_name and pg_type, and a voltage_map in the library,
        # as in the kit's macro views; a plain pin or a missing supply fails.
        pg_types = {"VDD": "primary_power", "VSS": "primary_ground"}
        differences = []
        for library in LIBRARIES:
            pins = views[library]["pins"]
            for name in sorted(supply_names):
                pin = pins.get(name)
                if pin is None:
                    differences.append(f"{name} missing from lib/{library}.lib")
                    continue
                attributes = pin["attributes"]
                if (pin["kind"] != "pg_pin" or attributes.get("voltage_name") != name
                        or attributes.get("pg_type") != pg_types.get(name)):
                    differences.append(f"{name} in lib/{library}.lib is no pg_pin of type {pg_types.get(name)}")
                if name not in views[library]["voltages"]:
                    differences.append(f"lib/{library}.lib has no voltage_map for {name}")
            for name, pin in sorted(pins.items()):
                if pin["kind"] == "pg_pin" and name not in supply_names:
                    differences.append(f"lib/{library}.lib has pg_pin({name}), which the LEF does not have")
        return differences

    run("supply pins in the Liberty files as pg_pin groups with voltage maps", ["lef"] + list(LIBRARIES),
        supplies_in_liberty)

    # Compare the Liberty area with the macro size
    def liberty_area():
        differences = []
        width, height = views["lef"]["size"]
        for library in LIBRARIES:
            area = views[library]["area"]
            try:
                if abs(float(area) - width * height) > AREA_TOLERANCE:
                    differences.append(f"lib/{library}.lib area {area} um2, LEF SIZE {width * height:.3f} um2")
            except (TypeError, ValueError):
                differences.append(f"lib/{library}.lib has area '{area}'")
        return differences

    run("Liberty cell area against LEF SIZE", ["lef"] + list(LIBRARIES), liberty_area)

    # Compare macro size and die area
    def size_against_die():
        differences = []
        lef = views["lef"]
        left, bottom, right, top = views["def"]
        if abs(left) > TOLERANCE or abs(bottom) > TOLERANCE:
            differences.append(f"DIEAREA starts at ({left:g} {bottom:g}), not at 0 0")
        for axis, size, extent in (("width", lef["size"][0], right - left), ("height", lef["size"][1], top - bottom)):
            if abs(size - extent) > TOLERANCE:
                differences.append(f"SIZE {axis} {size:g} um, DIEAREA {axis} {extent:g} um")
        if lef["origin"] is not None and max(map(abs, lef["origin"])) > TOLERANCE:
            differences.append(f"ORIGIN {lef['origin'][0]:g} {lef['origin'][1]:g}")
        if lef["foreign"] is not None:
            name, x, y = lef["foreign"]
            if name != CELL or max(abs(x), abs(y)) > TOLERANCE:
                differences.append(f"FOREIGN {name} {x:g} {y:g}")
        return differences

    run("LEF SIZE against cnp.def DIEAREA", ["lef", "def"], size_against_die)

    # Check that signal pins touch the die edge
    def pins_on_edge():
        differences = []
        width, height = views["lef"]["size"]
        for name, pin in sorted(views["lef"]["pins"].items()):
            if name in supply_names:
                continue
            for layer, (x1, y1, x2, y2) in pin["shapes"]:
                inside = (min(x1, x2) >= -TOLERANCE and min(y1, y2) >= -TOLERANCE
                          and max(x1, x2) <= width + TOLERANCE and max(y1, y2) <= height + TOLERANCE)
                touches = (abs(min(x1, x2)) <= TOLERANCE or abs(min(y1, y2)) <= TOLERANCE
                           or abs(max(x1, x2) - width) <= TOLERANCE or abs(max(y1, y2) - height) <= TOLERANCE)
                if not (inside and touches):
                    differences.append(f"{name} {layer} RECT {x1:g} {y1:g} {x2:g} {y2:g} is off the die edge")
        return differences

    run("LEF signal pin shapes on the die edge", ["lef"], pins_on_edge)

    # Check the LEF layers
    def layers():
        differences = []
        if views["lef"]["top_metal2"]:
            differences.append("TopMetal2 appears in the LEF")
        for name, pin in sorted(views["lef"]["pins"].items()):
            allowed = {SUPPLY_LAYER} if name in supply_names else SIGNAL_LAYERS
            for layer in sorted({layer for layer, box in pin["shapes"]} - allowed):
                differences.append(f"pin {name} on {layer}")
        return differences

    run(f"LEF layers (no TopMetal2, signals on {'/'.join(sorted(SIGNAL_LAYERS))}, supplies on {SUPPLY_LAYER})",
        ["lef"], layers)

    # Compare the Liberty files of every mode and corner
    def libraries_agree():
        differences = []
        reference = next(iter(LIBRARIES))
        for library in LIBRARIES:
            if views[library]["library"] != library:
                differences.append(f"lib/{library}.lib holds library {views[library]['library']}")
            if views[library]["cells"] != [CELL]:
                differences.append(f"lib/{library}.lib has cells {views[library]['cells']}")
        for library in list(LIBRARIES)[1:]:
            differences += compare_ports(
                {name: (pin["direction"], pin["span"]) for name, pin in views[library]["pins"].items()},
                {name: (pin["direction"], pin["span"]) for name, pin in views[reference]["pins"].items()},
                f"lib/{library}.lib", f"lib/{reference}.lib", True)
        return differences

    run("Liberty library names, cell name and pins across the modes and corners", list(LIBRARIES), libraries_agree)

    # Check the clocks of each mode
    def mode_clocks(mode):
        differences = []
        expected = MODE_CLOCKS[mode]
        sdc = views[f"sdc {mode}"]["clocks"]
        if sdc.keys() != expected.keys() or any(abs(sdc[port] - expected[port]) > PERIOD_TOLERANCE for port in sdc):
            differences.append(f"sdc/cnp_{mode}.sdc has clocks {sdc}, expected {expected}")
        for library in (library for library, own in LIBRARIES.items() if own == mode):
            pins = views[library]["pins"]
            clocks = sorted(name for name, pin in pins.items() if pin["attributes"].get("clock") == "true")
            if clocks != sorted(expected):
                differences.append(f"lib/{library}.lib has clock pins {clocks}, expected {sorted(expected)}")
            for port, period in sorted(expected.items()):
                if port not in pins:
                    continue
                attributes = pins[port]["attributes"]
                try:
                    if abs(float(attributes.get("min_period")) - period) > PERIOD_TOLERANCE:
                        differences.append(f"{port} in lib/{library}.lib has min_period {attributes['min_period']} ns, "
                                           f"the mode {period:g} ns")
                except (TypeError, ValueError):
                    differences.append(f"{port} in lib/{library}.lib has min_period '{attributes.get('min_period')}'")
                tree = {arc.get("timing_type") for arc in arcs(pins[port])}
                if not {"min_clock_tree_path", "max_clock_tree_path"} <= tree:
                    differences.append(f"{port} in lib/{library}.lib lacks its clock tree path arcs")
            for name, pin in sorted(pins.items()):
                related = sorted({arc["related_pin"] for arc in arcs(pin) if "related_pin" in arc} - set(expected))
                if related:
                    differences.append(f"{name} in lib/{library}.lib has arcs related to {' '.join(related)}, "
                                       f"no clock of {mode}")
        return differences

    # Check the pins that each mode holds constant
    def mode_held(mode):
        differences = []
        expected = MODE_HELD[mode]
        sdc = views[f"sdc {mode}"]["held"]
        if sdc != expected:
            differences.append(f"sdc/cnp_{mode}.sdc holds {sdc}, expected {expected}")
        comment = f"Sistrum-CNP mode {mode}, case analysis " + " ".join(
            f"{port} {value}" for port, value in sorted(expected.items()))
        for library in (library for library, own in LIBRARIES.items() if own == mode):
            pins = views[library]["pins"]
            if views[library]["comment"] != comment:
                differences.append(f"lib/{library}.lib has comment '{views[library]['comment']}', expected '{comment}'")
            for port in sorted(expected):
                pin = pins.get(port)
                if pin is None:
                    differences.append(f"{port} missing from lib/{library}.lib")
                    continue
                if pin["attributes"].get("clock") == "true":
                    differences.append(f"{port} is a clock in lib/{library}.lib")
                if arcs(pin):
                    differences.append(f"{port} has {len(arcs(pin))} timing arcs in lib/{library}.lib")
                related = sorted(name for name, other in pins.items()
                                 if any(arc.get("related_pin") == port for arc in arcs(other)))
                if related:
                    differences.append(f"arcs of {' '.join(related)} in lib/{library}.lib are related to {port}")
        return differences

    for mode in MODES:
        libraries = [library for library, own in LIBRARIES.items() if own == mode]
        periods = ", ".join(f"{port} {period:g} ns" for port, period in sorted(MODE_CLOCKS[mode].items()))
        held = ", ".join(f"{port} {value}" for port, value in sorted(MODE_HELD[mode].items()))
        run(f"{mode} clocks in sdc/cnp_{mode}.sdc and lib/cnp_{mode}_*.lib ({periods})", [f"sdc {mode}"] + libraries,
            lambda mode=mode: mode_clocks(mode))
        run(f"{mode} held pins in sdc/cnp_{mode}.sdc and lib/cnp_{mode}_*.lib ({held}, no arcs)",
            [f"sdc {mode}"] + libraries, lambda mode=mode: mode_held(mode))

    failures = results.count(False)
    print(f"check_views: {'PASS' if failures == 0 else 'FAIL'} {failures} of {len(results)} checks failing")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_views.py HANDOFF_DIR")
    sys.exit(main(sys.argv[1]))
