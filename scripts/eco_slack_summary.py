#!/usr/bin/env python3
"""Summary of ECO tap slack tables."""

import csv
import sys


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "setup_ns" not in rows[0]:
        sys.exit(f"eco_slack_summary: FAIL {path} holds no slack rows")
    return rows


def number(text):
    return float("inf") if text == "none" else float(text)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: eco_slack_summary.py TABLE.tsv [BEFORE.tsv]")
    rows = read(sys.argv[1])
    before = {}
    if len(sys.argv) > 2:
        for row in read(sys.argv[2]):
            before[(row["name"], row["endpoint"])] = row
    # The flag pins' own paths are new, so their endpoints count only in the slack columns.
    flags = {row["name"] for row in rows if row["kind"] == "pin"}
    summary = {}
    for row in rows:
        entry = summary.setdefault(row["name"], dict(row, count=0, setup=float("inf"), hold=float("inf"),
                                                     worst="", change=None))
        entry["count"] += 1
        setup = number(row["setup_ns"])
        if setup < entry["setup"]:
            entry["setup"] = setup
            entry["worst"] = row["endpoint"]
        entry["hold"] = min(entry["hold"], number(row["hold_ns"]))
        old = before.get((row["name"], row["endpoint"]))
        if old and row["endpoint"] not in flags:
            delta = setup - number(old["setup_ns"])
            entry["change"] = delta if entry["change"] is None else min(entry["change"], delta)
    print("delta: the worst change of slack, against the second table, at an endpoint other than a flag pin")
    print(f"{'net or pin':28} {'driver':22} {'x, y (um)':>15} {'ends':>4} {'setup':>7} {'hold':>7} {'delta':>7}  worst setup endpoint")
    for name, entry in summary.items():
        delta = "" if entry["change"] is None else f"{entry['change']:+.3f}"
        place = f"{entry['x_um']}, {entry['y_um']}"
        print(f"{name:28} {entry['driver']:22} {place:>15} {entry['count']:>4} {entry['setup']:7.3f} "
              f"{entry['hold']:7.3f} {delta:>7}  {entry['worst']}")


if __name__ == "__main__":
    main()
