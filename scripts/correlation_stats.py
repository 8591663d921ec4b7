#!/usr/bin/env python3
"""Correlation error statistics"""
import argparse
import math
import re
import sys

HEADER = ["index", "slack", "launch", "capture", "start", "end"]


def read_view(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f"correlation_stats: cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(HEADER)] != HEADER:
            raise SystemExit(f"correlation_stats: {path} does not start with the header {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) < len(HEADER) or not fields[4] or not fields[5]:
                    raise ValueError
                index = int(fields[0])
                # A view writes "missing" where its database lacks a pin of the path.
                slack = None if fields[1] == "missing" else float(fields[1])
                if slack is not None and not math.isfinite(slack):
                    raise ValueError
            except ValueError:
                raise SystemExit(f"correlation_stats: unreadable line {number} in {path}: {line.rstrip()[:200]}")
            if index in rows:
                raise SystemExit(f"correlation_stats: path {index} stands twice in {path}")
            rows[index] = (slack, fields[4], fields[5])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Estimate minus sign-off setup slack (ns) on the paths "
                                     "that scripts/correlation.tcl wrote for each view.")
    parser.add_argument("folder", help="folder of signoff.paths.tsv and VIEW.paths.tsv")
    parser.add_argument("views", nargs="+", metavar="VIEW")
    parser.add_argument("--classes", action="store_true",
                        help="also give each view's errors by path class (scripts/grade_classes.py)")
    args = parser.parse_args()

    reference = read_view(f"{args.folder}/signoff.paths.tsv")
    print(f"{'view':<24} {'paths':>5} {'mean':>7} {'sigma':>6} {'min':>7} {'max':>7} {'within 0.15':>11} {'one view':>8}")
    lone = []
    classes = []
    status = 0
    for view in args.views:
        values = read_view(f"{args.folder}/{view}.paths.tsv")

        # match the paths by index
        errors = []
        matched = []
        single = 0
        for index in sorted(set(reference) | set(values)):
            ours = reference.get(index, (None, None, None))
            theirs = values.get(index, (None, None, None))
            if ours[0] is not None and theirs[0] is not None:
                if ours[1:] != theirs[1:]:
                    raise SystemExit(f"correlation_stats: path {index} runs from {ours[1]} to {ours[2]} in signoff "
                                     f"but from {theirs[1]} to {theirs[2]} in {view}")
                errors.append(theirs[0] - ours[0])
                matched.append((ours[1], ours[2], theirs[0] - ours[0]))
                continue
            single += 1
            start, end = ours[1:] if ours[1] is not None else theirs[1:]
            holder = "signoff" if ours[0] is not None else view if theirs[0] is not None else "neither view"
            lone.append(f"correlation_stats: {view}: path {index} from {start} to {end} is in {holder} only")

        if not errors:
            print(f"{view:<24} {0:>5} {'-':>7} {'-':>6} {'-':>7} {'-':>7} {'-':>11} {single:>8}")
            lone.append(f"correlation_stats: FAIL {view} has no path in common with signoff")
            status = 1
            continue
        mean = sum(errors) / len(errors)
        sigma = math.sqrt(sum((error - mean) ** 2 for error in errors) / len(errors))
        within = sum(abs(error) <= 0.15 for error in errors)
        print(f"{view:<24} {len(errors):>5} {mean:>+7.3f} {sigma:>6.3f} {min(errors):>+7.3f} {max(errors):>+7.3f} "
              f"{within:>11} {single:>8}")
        if args.classes:
            classes.append((view, matched))
    for line in lone:
        print(line)
    if classes:
        print_classes(classes)
    return status


def print_classes(classes):
    from grade_classes import CLASSES
    rules = [(name, re.compile(rule)) for name, rule in CLASSES if rule is not None]
    print(f"{'class':<24} {'view':<24} {'paths':>5} {'mean':>7} {'max':>7}")
    for view, matched in classes:
        groups = {}
        for start, end, error in matched:
            name = next(name for name, rule in rules if rule.search(f"{start} {end}"))
            groups.setdefault(name, []).append(error)
        for name, errors in sorted(groups.items()):
            print(f"{name:<24} {view:<24} {len(errors):>5} {sum(errors) / len(errors):>+7.3f} {max(errors):>+7.3f}")


if __name__ == "__main__":
    sys.exit(main())
