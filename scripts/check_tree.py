#!/usr/bin/env python3
"""Register clock arrival spread check"""

import os
import re
import sys

# Read the slow-corner tree reports of make report-tree in every mode, and fail when the
# register arrivals of clk spread by more than the limit, or a report or its line is missing.
limit = float(os.environ.get("TREE_SPREAD_LIMIT", "0.35"))
folder = sys.argv[1] if len(sys.argv) > 1 else ""
line_pattern = re.compile(r"^\s+clk\s+mean ([\d.]+)\s+min ([\d.]+)\s+max ([\d.]+)\s+spread ([\d.]+)\s+registers (\d+)")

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
            match = line_pattern.match(line)
            if match:
                found = match
                break
    if found is None:
        print(f"check_tree: FAIL {mode}: no clk arrival line in {path}")
        failures += 1
        continue
    spread = float(found.group(4))
    verdict = "PASS" if spread <= limit else "FAIL"
    failures += verdict == "FAIL"
    print(f"check_tree: {verdict} {mode}: clk registers {found.group(5)}, mean {found.group(1)} ns, "
          f"spread {spread:.3f} ns at the slow corner (at most {limit:.3f})")

print(f"check_tree: {'PASS' if failures == 0 else 'FAIL'} {failures} of 3 modes failing")
sys.exit(1 if failures else 0)
