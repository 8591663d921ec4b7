#!/usr/bin/env python3
"""Register clock arrival spread and macro lead check

Usage: check_tree.py FOLDER          the spread of the register arrivals of clk
       check_tree.py --lead FOLDER   the macros' lead on the clk registers

Reads the slow-corner tree reports of make report-tree in every mode, and fails when the
register arrivals of clk spread by more than TREE_SPREAD_LIMIT (0.35 ns), or, with --lead,
when the macros' clock pins lead the clk registers' mean arrival by less than 0.8 or more
than 1.0 ns (the specification's window), or when a report or its line is missing.
"""

import os
import re
import sys

limit = float(os.environ.get("TREE_SPREAD_LIMIT", "0.35"))
lead_window = (0.8, 1.0)
args = sys.argv[1:]
lead = bool(args) and args[0] == "--lead"
if lead:
    args = args[1:]
folder = args[0] if args else ""
line_pattern = re.compile(r"^\s+clk\s+mean ([\d.]+)\s+min ([\d.]+)\s+max ([\d.]+)\s+spread ([\d.]+)\s+registers (\d+)")
lead_pattern = re.compile(r"^\s+macros\s+mean ([\d.]+)\s+min ([\d.]+)\s+max ([\d.]+)\s+lead on clk registers (-?[\d.]+)")

failures = 0
for mode in ("func", "shift", "capture"):
    path = os.path.join(folder, f"tree_timing_{mode}_slow.rpt")
    if not os.path.isfile(path):
        print(f"check_tree: FAIL {mode}: no report {path}")
        failures += 1
        continue
    found = None
    with open(path) as report:
        for line in report:
            match = (lead_pattern if lead else line_pattern).match(line)
            if match:
                found = match
                break
    if found is None:
        print(f"check_tree: FAIL {mode}: no {'macros' if lead else 'clk'} arrival line in {path}")
        failures += 1
        continue
    if lead:
        value = float(found.group(4))
        verdict = "PASS" if lead_window[0] <= value <= lead_window[1] else "FAIL"
        failures += verdict == "FAIL"
        print(f"check_tree: {verdict} {mode}: macros mean {found.group(1)} ns, lead {value:.3f} ns on the clk "
              f"registers at the slow corner (from {lead_window[0]:.1f} to {lead_window[1]:.1f})")
        continue
    spread = float(found.group(4))
    verdict = "PASS" if spread <= limit else "FAIL"
    failures += verdict == "FAIL"
    print(f"check_tree: {verdict} {mode}: clk registers {found.group(5)}, mean {found.group(1)} ns, "
          f"spread {spread:.3f} ns at the slow corner (at most {limit:.3f})")

print(f"check_tree: {'PASS' if failures == 0 else 'FAIL'} {failures} of 3 modes failing")
sys.exit(1 if failures else 0)
