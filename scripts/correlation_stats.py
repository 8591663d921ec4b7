#!/usr/bin/env python3
"""Error statistics of the correlation views against the sign-off view

Usage: correlation_stats.py CORR_DIR VIEW...

Reads CORR_DIR/signoff.paths.tsv and CORR_DIR/VIEW.paths.tsv, written by
scripts/correlation.tcl, and prints for each view the number of paths, the mean, sigma, least
and largest error (estimate minus sign-off setup slack, in ns; positive is optimistic) and how
many lie within 0.15 ns. A path missing from a view, or a slack that is not a number, stops
the script.
"""
import math
import sys


def slacks(path):
    values = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                values[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                raise SystemExit(f"correlation_stats: unreadable line in {path}: {line.rstrip()}")
    return values


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    folder = sys.argv[1]
    reference = slacks(f"{folder}/signoff.paths.tsv")
    print(f"{'view':<24} {'paths':>5} {'mean':>7} {'sigma':>6} {'min':>7} {'max':>7} {'within 0.15':>11}")
    for view in sys.argv[2:]:
        values = slacks(f"{folder}/{view}.paths.tsv")
        missing = sorted(set(reference) - set(values))
        if missing:
            raise SystemExit(f"correlation_stats: {view} lacks paths {missing[:5]}")
        errors = [values[index] - reference[index] for index in reference]
        mean = sum(errors) / len(errors)
        sigma = math.sqrt(sum((error - mean) ** 2 for error in errors) / len(errors))
        within = sum(abs(error) <= 0.15 for error in errors)
        print(f"{view:<24} {len(errors):>5} {mean:>+7.3f} {sigma:>6.3f} {min(errors):>+7.3f} {max(errors):>+7.3f} {within:>11}")


if __name__ == "__main__":
    main()
