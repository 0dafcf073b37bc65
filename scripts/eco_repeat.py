#!/usr/bin/env python3
"""Run an ECO a second time from the start database of the built one, in a
folder of its own, and compare the results byte for byte (a SPEF without
its *DATE line).

The same script (eco/NAME/eco.tcl) and the base's finish stage run through the
flow's make targets as scripts/eco_run.py runs them. The check fails when a
result is missing or differs, or when the base database changed since the ECO
was built."""
import argparse
import hashlib
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_run import ROOT, eco_settings, flow_environment, flow_make, sha1, start_results  # noqa: E402

RESULTS = ["5_route.odb", "scan_chains.txt", "6_final.odb", "6_final.v", "6_final.def", "6_final.spef"]


def content_sha1(path):
    """The file's SHA-1, for a SPEF without its *DATE line, which holds the
    time of extraction."""
    if not path.endswith(".spef"):
        return sha1(path)
    hasher = hashlib.sha1()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                hasher.update(line)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("eco", help="folder under eco/")
    parser.add_argument("--cores", default="8")
    parser.add_argument("--compare-only", action="store_true",
                        help="compare the results of an earlier repeat without running it again")
    args = parser.parse_args()

    eco = os.path.join(ROOT, "build", "eco", args.eco)
    built = os.path.join(eco, "flow", "results", "asap7", "rcs", args.eco)
    start_odb = os.path.join(start_results(args.eco), "6_final.odb")
    record = os.path.join(eco, "start.sha1")
    for path in [os.path.join(built, name) for name in RESULTS] + [record, start_odb]:
        if not os.path.isfile(path):
            sys.exit(f"eco_repeat: {os.path.relpath(path, ROOT)} is missing: build the ECO first")
    start_sha1 = sha1(start_odb)
    if open(record).read().split()[0] != start_sha1:
        sys.exit("eco_repeat: the start database changed since the ECO was built")

    work = os.path.join(eco, "repeat")
    repeated = os.path.join(work, "results", "asap7", "rcs", args.eco)
    if args.compare_only:
        return compare(args.eco, built, repeated, start_sha1)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(repeated)
    environment = flow_environment()
    make = flow_make(args.cores) + [f"WORK_HOME={work}", f"FLOW_VARIANT={args.eco}"]
    subprocess.run(make + ["run"] + eco_settings(args.eco), cwd=ROOT, env=environment, check=True)
    if not os.path.exists(os.path.join(repeated, "5_route.odb")):
        sys.exit("eco_repeat: the repeated ECO script stopped before its end")
    subprocess.run(make + ["do-finish"], cwd=ROOT, env=environment, check=True)
    return compare(args.eco, built, repeated, start_sha1)


def compare(eco, built, repeated, start_sha1):
    differ = 0
    for name in RESULTS:
        path = os.path.join(repeated, name)
        if not os.path.isfile(path):
            sys.exit(f"eco_repeat: the repeat left no {name}")
        first, second = content_sha1(os.path.join(built, name)), content_sha1(path)
        print(f"eco_repeat: {name:16} built {first} repeated {second} {'same' if first == second else 'DIFFERENT'}")
        differ += first != second
    verdict = "the same results" if differ == 0 else f"{differ} of {len(RESULTS)} results differ"
    print(f"eco_repeat: {eco} twice from start database {start_sha1}: {verdict}")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
