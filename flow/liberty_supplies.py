#!/usr/bin/env python3
# Timing view supplies, area and clocks

import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
CLOCK_LINE = re.compile(r"create_clock -name (\S+) -period ([\d.]+)(?: -waveform \{[^}]*\})? \[get_ports \{(\S+)\}\]")
CASE_LINE = re.compile(r"set_case_analysis (0|1) \[get_ports \{(\S+)\}\]")


def read_mode_sdc(path):
    clocks = {}
    held = {}
    with open(path) as sdc:
        for line in sdc:
            line = line.strip()
            if line.startswith("create_clock"):
                found = CLOCK_LINE.fullmatch(line)
                if found is None:
                    sys.exit(f"liberty_supplies: clock not understood in {path}: {line}")
                clocks[found.group(3)] = found.group(2)
            elif line.startswith("set_case_analysis"):
                found = CASE_LINE.fullmatch(line)
                if found is None:
                    sys.exit(f"liberty_supplies: case analysis not understood in {path}: {line}")
                held[found.group(2)] = found.group(1)
    if not clocks:
        sys.exit(f"liberty_supplies: no clock in {path}")
    return clocks, held


def main(model_path, shapes_path, mode, sdc_path, liberty_path):
    with open(model_path) as model:
        text = model.read()
    with open(shapes_path) as shapes:
        die = next((line.split()[1:5] for line in shapes if line.startswith("die ")), None)
    if die is None:
        sys.exit(f"liberty_supplies: no die line in {shapes_path}")
    low_x, low_y, high_x, high_y = (float(value) for value in die)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, flags=re.M)
    if voltage is None:
        sys.exit(f"liberty_supplies: no nom_voltage in {model_path}")

    # Declare the supply voltages after the nominal voltage, as the kit's macro views do.
    maps = f"  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);\n"
    text = text[:voltage.end()] + "\n" + maps + text[voltage.end():]

    # Turn the supply ports, which write_timing_model gives as plain inputs, into pg_pin groups.
    for name, kind in SUPPLIES.items():
        pattern = re.compile(r'^(\s*)pin\("' + name + r'"\) \{\n\s*direction : input;\n\s*capacitance : 0\.0+;\n\s*\}\n',
                             flags=re.M)
        replacement = (r'\1pg_pin("' + name + '") {\n' + r'\1  voltage_name : ' + name + ';\n'
                       + r'\1  pg_type : ' + kind + ';\n' + r'\1}\n')
        text, count = pattern.subn(replacement, text)
        if count != 1:
            sys.exit(f"liberty_supplies: found {count} plain pins {name} in {model_path}, expected one")

    # Give the cell the die's area; the model's own line lacks its semicolon.
    area = (high_x - low_x) * (high_y - low_y)
    text, count = re.subn(r"^(\s*)area : [\d.]+ *;?$", rf"\g<1>area : {area:.3f};", text, flags=re.M)
    if count != 1:
        sys.exit(f"liberty_supplies: found {count} area lines in {model_path}, expected one")

    # Give each clock pin the mode's period as its min_period, so that the chip's STA
    # reports a faster clock as a minimum period violation.
    clocks, held = read_mode_sdc(sdc_path)
    clock_pins = re.findall(r'^\s*pin\("(\w+)"\) \{\n\s*direction : input;\n\s*clock : true;\n', text, flags=re.M)
    if sorted(clock_pins) != sorted(clocks):
        sys.exit(f"liberty_supplies: clock pins {sorted(clock_pins)} in {model_path}, "
                 f"clocks on {sorted(clocks)} in {sdc_path}")
    for port, period in clocks.items():
        text = re.sub(r'^(\s*pin\("' + port + r'"\) \{\n\s*direction : input;\n(\s*)clock : true;\n)',
                      rf"\g<1>\g<2>min_period : {period};\n", text, count=1, flags=re.M)

    # Name the mode and its held pins in the library comment.
    cases = " ".join(f"{port} {value}" for port, value in sorted(held.items()))
    comment = f"Sistrum-CNP mode {mode}, case analysis {cases}" if cases else f"Sistrum-CNP mode {mode}"
    text, count = re.subn(r'^(\s*comment\s*:\s*)"";', rf'\g<1>"{comment}";', text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"liberty_supplies: no empty comment in {model_path}")

    with open(liberty_path, "w") as liberty:
        liberty.write(text)
    periods = ", ".join(f"{port} {period} ns" for port, period in sorted(clocks.items()))
    print(f"liberty_supplies: {liberty_path} written, supplies {' '.join(SUPPLIES)}, area {area:.3f} um2, "
          f"min_period {periods}, {comment}")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: liberty_supplies.py MODEL_LIB PIN_SHAPES MODE MODE_SDC OUTPUT_LIB")
    main(*sys.argv[1:])
