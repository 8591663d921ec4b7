#!/usr/bin/env python3
# Sign-off report of a database

import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def judged(signoff_report, odb):
    with open(signoff_report) as report:
        inputs = json.load(report)["inputs"]
    return sha256(odb) in [digest for path, digest in inputs.items() if path.endswith(".odb")]


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: judged_database.py REPORT_JSON ODB")
    report_path, odb_path = sys.argv[1:]

    # Refuse parasitics from a sign-off run of another database.
    if not judged(report_path, odb_path):
        sys.exit(f"judged_database: FAIL {report_path} judged another database than {odb_path}")
    print(f"judged_database: {report_path} judged {odb_path}")
