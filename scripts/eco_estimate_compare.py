#!/usr/bin/env python3
"""Estimate against sign-off slack at ECO taps and flags."""

import argparse
import os
import sys

COLUMNS = ["kind", "name", "driver", "x_um", "y_um", "loads", "endpoint", "setup_ns", "hold_ns"]
MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "typ", "fast"]
CHECKS = ["setup", "hold"]


def fail(message):
    sys.exit(f"eco_estimate_compare: FAIL {message}")


def slack(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: cannot read slack '{text}'")


def read_table(path):
    if not os.path.isfile(path):
        fail(f"missing table {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: header is not {' '.join(COLUMNS)}")
    rows = {}
    flags = set()
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path} line {number}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[0] not in ("tap", "pin"):
            fail(f"{where}: cannot read '{line}'")
        row = dict(zip(COLUMNS, fields))
        key = (row["name"], row["endpoint"])
        if key in rows:
            fail(f"{where}: {key[0]} to {key[1]} appears twice")
        rows[key] = {check: slack(row[f"{check}_ns"], where) for check in CHECKS}
        if row["kind"] == "pin":
            flags.add(row["endpoint"])
    if not rows:
        fail(f"{path} holds no slack rows")
    return rows, flags


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate", help="folder of make eco-slack ECO_ESTIMATE=1 tables")
    parser.add_argument("signoff", help="folder of make eco-slack tables read on the routed change")
    parser.add_argument("--tables", default=",".join(f"{mode}_{corner}" for corner in CORNERS for mode in MODES),
                        help="comma-separated mode_corner tables to compare")
    parser.add_argument("--one-sided", action="append", default=[], metavar="ENDPOINT",
                        help="endpoint that may appear in one set only, listed and not compared")
    parser.add_argument("--out", help="TSV file for every compared row")
    parser.add_argument("--worst", type=int, default=3, help="rows listed on each side of each class")
    args = parser.parse_args()

    compared = []
    unmatched = []
    allowed = []
    untimed = 0
    for table in args.tables.split(","):
        mode, _, corner = table.partition("_")
        estimate, estimate_flags = read_table(os.path.join(args.estimate, f"{table}.tsv"))
        signoff, signoff_flags = read_table(os.path.join(args.signoff, f"{table}.tsv"))
        flags = estimate_flags | signoff_flags
        for key in sorted(estimate.keys() | signoff.keys()):
            tap, endpoint = key
            sides = [side for side, rows in (("estimate", estimate), ("sign-off", signoff)) if key in rows]
            one_sided = [check for check in CHECKS if key in estimate and key in signoff
                         and (estimate[key][check] is None) != (signoff[key][check] is None)]
            if len(sides) == 1 or one_sided:
                what = f"only in {sides[0]}" if len(sides) == 1 else f"{'/'.join(one_sided)} slack in one set only"
                entry = f"{table}: {tap} to {endpoint}, {what}"
                if endpoint in args.one_sided:
                    allowed.append(entry)
                else:
                    unmatched.append(entry)
                continue
            kind = "flag" if endpoint in flags else "tap"
            for check in CHECKS:
                estimated, signed_off = estimate[key][check], signoff[key][check]
                if estimated is None:
                    untimed += 1
                    continue
                compared.append({"mode": mode, "corner": corner, "class": kind, "check": check, "tap": tap,
                                 "endpoint": endpoint, "estimate": estimated, "signoff": signed_off,
                                 "difference": round(estimated - signed_off, 3)})
        print(f"eco_estimate_compare: {table}, {len(estimate)} rows in the estimate, {len(signoff)} in sign-off")

    for entry in allowed:
        print(f"one-sided, not compared: {entry}")
    if untimed:
        print(f"eco_estimate_compare: {untimed} checks have no path in either set, not compared")
    if unmatched:
        for entry in unmatched:
            print(f"unmatched: {entry}")
        fail(f"{len(unmatched)} rows are in one set only")
    if not compared:
        fail("no row to compare")

    if args.out:
        with open(args.out, "w") as handle:
            fields = ["mode", "corner", "class", "check", "tap", "endpoint", "estimate", "signoff", "difference"]
            handle.write("\t".join(fields) + "\n")
            for row in compared:
                handle.write("\t".join(str(row[field]) for field in fields) + "\n")

    # A positive difference is an optimistic estimate, for setup and hold alike.
    print(f"{'class':5} {'check':5} {'rows':>5} {'optimistic':>10} {'pessimistic':>11}")
    for kind in ("tap", "flag"):
        for check in CHECKS:
            rows = [row for row in compared if row["class"] == kind and row["check"] == check]
            if not rows:
                fail(f"no {kind} rows for {check}")
            high = max(row["difference"] for row in rows)
            low = min(row["difference"] for row in rows)
            optimistic = f"{high:+.3f}" if high > 0 else "none"
            pessimistic = f"{low:+.3f}" if low < 0 else "none"
            print(f"{kind:5} {check:5} {len(rows):5} {optimistic:>10} {pessimistic:>11}")

    # list the worst rows, each once for the modes that share it
    for kind in ("tap", "flag"):
        for check in CHECKS:
            groups = {}
            for row in compared:
                if row["class"] == kind and row["check"] == check:
                    key = (row["corner"], row["tap"], row["endpoint"], row["difference"])
                    groups.setdefault(key, []).append(row)
            ordered = sorted(groups.values(), key=lambda rows: rows[0]["difference"])
            for side, picked in (("optimistic", [rows for rows in ordered[::-1] if rows[0]["difference"] > 0]),
                                 ("pessimistic", [rows for rows in ordered if rows[0]["difference"] < 0])):
                for rows in picked[:args.worst]:
                    row = rows[0]
                    modes = ", ".join(other["mode"] for other in rows)
                    path = f"to {row['endpoint']}" if row["tap"] == row["endpoint"] else \
                        f"{row['tap']} to {row['endpoint']}"
                    print(f"{kind} {check} {side:11} {row['difference']:+.3f}  {row['corner']:4} estimate "
                          f"{row['estimate']:.3f} sign-off {row['signoff']:.3f} ({row['mode']})  {path}  [{modes}]")
    print(f"eco_estimate_compare: {len(compared)} rows compared")


if __name__ == "__main__":
    main()
