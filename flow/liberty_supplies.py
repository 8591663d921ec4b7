#!/usr/bin/env python3
# Timing view supplies and area

import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def main(model_path, shapes_path, liberty_path):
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

    with open(liberty_path, "w") as liberty:
        liberty.write(text)
    print(f"liberty_supplies: {liberty_path} written, supplies {' '.join(SUPPLIES)}, area {area:.3f} um2")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: liberty_supplies.py MODEL_LIB PIN_SHAPES OUTPUT_LIB")
    main(*sys.argv[1:])
