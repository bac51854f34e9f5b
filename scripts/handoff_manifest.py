#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_run(report, signed):
    """The sign-off run whose database this is, or why there is none."""
    if not os.path.isfile(report):
        return False, f"not signed off: {report} is missing"
    with open(report) as handle:
        data = json.load(handle)
    verdict = "SIGNOFF " + str(data.get("verdict", "without a verdict"))
    when = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(os.path.getmtime(report)))
    if data.get("verdict") != "PASS":
        return False, f"not signed off: {report} of {when} says {verdict}"
    inputs = data.get("inputs", {})
    for pair in signed:
        key, _, path = pair.partition("=")
        if inputs.get(key) != sha256(path or key):
            return False, f"not signed off: {report} of {when} judged another {key}"
    return True, f"{verdict}, {report} of {when}"


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["run", "write"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--signed", action="append", default=[], metavar="KEY[=PATH]",
                        help="an input of the report that the hand-off is made from")
    parser.add_argument("--allow-unsigned", action="store_true")
    parser.add_argument("--folder", help="hand-off folder, for write")
    parser.add_argument("--made", help="file, view and origin of each file, tab-separated, for write")
    args = parser.parse_args()

    # Find the sign-off run
    signed, run = signoff_run(args.report, args.signed)
    print(f"[handoff] {args.level} run: {run}")
    if not signed and not args.allow_unsigned:
        print(f"[handoff] FAIL: {args.level} is not signed off (HANDOFF_ALLOW_UNSIGNED=1 hands it off as such)")
        return 1
    if args.action == "run":
        return 0

    # Match the files with their origins
    made = {}
    with open(args.made) as handle:
        for line in handle:
            if line.strip():
                name, view, origin = line.rstrip("\n").split("\t")
                made[name] = (view, origin)
    files = sorted(name for name in os.listdir(args.folder) if name != "MANIFEST.tsv")
    unknown = [name for name in files if name not in made]
    missing = [name for name in made if name not in files]
    if unknown or missing:
        print(f"[handoff] FAIL: files without an origin {unknown}, origins without a file {missing}")
        return 1

    # Write one row a file
    revision = commit()
    rows = [f"# Hand-off of {args.level}", f"# commit\t{revision}", f"# run\t{run}",
            "file\tbytes\tsha256\tcorner_or_mode\tcommit\trun\tmade"]
    for name in files:
        path = os.path.join(args.folder, name)
        view, origin = made[name]
        rows.append(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\t{view}\t{revision}\t{run}\t{origin}")
    with open(os.path.join(args.folder, "MANIFEST.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"[handoff] {args.level} manifest: {len(files)} files, commit {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
