"""Grade path classes"""

import argparse
import csv
import re
import sys
from pathlib import Path

# class rules, first match wins; each is tried on "start end" with the clocks apart
CLASSES = [
    ("ring crossing", None),
    ("reset", r"^(rst_n|ring_rst_n) |^\S*reset\.sync_stage"),
    ("scan ports", r"^scan_in| scan_out"),
    ("ADC port", r"^adc_"),
    ("stream and AXI ports", r"^m_axis_| m_axis_|u_stream\."),
    ("DAC port", r" dac_"),
    ("SRAM read", r"^\S*u_macro/"),
    ("write-back merge", r" \S*u_macro/|^\S*(write_|cfg_|u_config\.)\S* \S*wb_"),
    ("nulling update", r" \S*(wb_word|wb_mask|beat|overflow_flags|nuller_term|carrier_term)"),
    ("multiplier stages", r"u_multiply_"),
    ("quarter-wave tables", r" \S*u_(synth|demod)_(sine|cosine)\."),
    ("comb accumulator", r" \S*(u_comb|u_sum)\."),
    ("other", r""),
]
FIELDS = ["slack", "start", "end", "launch", "capture", "levels", "data_ns", "wire_ns", "skew_ns"]


def fail(message):
    sys.exit(f"grade_classes: FAIL {message}")


def classify(row):
    if "ring_clk" in (row["launch"], row["capture"]):
        return "ring crossing"
    text = f"{row['start']} {row['end']}"
    for name, pattern in CLASSES[1:]:
        if re.search(pattern, text):
            return name
    fail(f"no class for {text}")


def group(pin):
    name = re.sub(r"\\?\[[0-9]+\\?\]", "", pin)
    return re.sub(r"\$_\S*$|/[A-Z_0-9]+$", "", name)


def read_table(path):
    if not path.is_file():
        fail(f"no table {path}")
    rows = []
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != FIELDS:
            fail(f"{path} has columns {reader.fieldnames}, expected {FIELDS}")
        for number, row in enumerate(reader, start=2):
            try:
                for key in ("slack", "data_ns", "wire_ns", "skew_ns"):
                    row[key] = float(row[key])
                row["levels"] = int(row["levels"])
            except (TypeError, ValueError):
                fail(f"{path}:{number} cannot be read: {row}")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no path")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Group a grade read's worst paths into the design's path classes.")
    parser.add_argument("tables", nargs="+", help="MODE=FILE, one table of flow/grade_read.tcl per mode")
    parser.add_argument("--optimism", type=float, default=0.0, help="flow's optimism against sign-off, ns")
    parser.add_argument("--worst", type=int, default=1, help="worst paths listed per class")
    args = parser.parse_args()

    print(f"Setup slack at the slow corner; 'judged' subtracts the flow's measured optimism of {args.optimism:.3f} ns.")
    for entry in args.tables:
        if "=" not in entry:
            fail(f"{entry} is not MODE=FILE")
        mode, name = entry.split("=", 1)
        rows = read_table(Path(name))
        classes = {}
        for row in rows:
            classes.setdefault(classify(row), []).append(row)

        # mode summary
        judged = [row["slack"] - args.optimism for row in rows]
        print(f"\nmode {mode}: {len(rows)} endpoints, WNS {min(row['slack'] for row in rows):.3f} ns, "
              f"TNS {sum(min(0.0, row['slack']) for row in rows):.3f} ns, failing {sum(s < 0 for s in [r['slack'] for r in rows])}; "
              f"judged WNS {min(judged):.3f} ns, TNS {sum(min(0.0, s) for s in judged):.3f} ns, failing {sum(s < 0 for s in judged)}")
        print(f"  {'class':24} {'WNS':>7} {'TNS':>9} {'fail':>5} {'judged':>7} {'jTNS':>9} {'jfail':>5}  "
              f"{'levels':>6} {'data':>6} {'wire%':>5} {'skew':>6}  worst path")
        for name, _ in CLASSES:
            members = sorted(classes.get(name, []), key=lambda row: row["slack"])
            if not members:
                print(f"  {name:24} {'none':>7}")
                continue
            slacks = [row["slack"] for row in members]
            shifted = [slack - args.optimism for slack in slacks]
            for index, row in enumerate(members[:args.worst]):
                share = 100.0 * row["wire_ns"] / row["data_ns"] if row["data_ns"] > 0 else 0.0
                head = (f"  {name:24} {slacks[0]:7.3f} {sum(min(0.0, s) for s in slacks):9.3f} {sum(s < 0 for s in slacks):5d} "
                        f"{shifted[0]:7.3f} {sum(min(0.0, s) for s in shifted):9.3f} {sum(s < 0 for s in shifted):5d}"
                        if index == 0 else f"  {'':24} {row['slack']:7.3f} {'':9} {'':5} {'':7} {'':9} {'':5}")
                print(f"{head}  {row['levels']:6d} {row['data_ns']:6.3f} {share:5.1f} {row['skew_ns']:6.3f}  "
                      f"{group(row['start'])} -> {group(row['end'])}")


if __name__ == "__main__":
    main()
