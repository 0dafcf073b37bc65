#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# STAGES
# name, ORFS targets, result that must exist, input patterns
STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], "1_synth.odb",
     ["design.json", "rtl/*.sv", "flow/config.mk", "flow/synth*", "flow/pin_access*", "constraints/*.sdc"]),
    ("floorplan", ["do-floorplan"], "2_floorplan.odb",
     ["flow/floorplan*", "flow/macro*", "flow/pins*", "flow/pdn*", "flow/tap*", "flow/scan_swap*"]),
    ("place", ["do-place"], "3_place.odb",
     ["flow/place*", "flow/scan_stitch*"]),
    ("cts", ["do-cts"], "4_cts.odb",
     ["flow/cts*", "flow/clock*", "flow/scan_reorder*"]),
    ("grt", ["do-5_1_grt"], "5_1_grt.odb",
     ["flow/route*", "flow/grt*"]),
    ("route", ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], "5_route.odb",
     ["flow/drt*"]),
    ("finish", ["do-finish", "do-gds"], "6_final.gds",
     ["flow/finish*", "flow/final*"]),
]


def digest(previous, patterns):
    hasher = hashlib.sha256(previous.encode())
    for pattern in patterns:
        for path in sorted(glob.glob(os.path.join(ROOT, pattern))):
            hasher.update(os.path.relpath(path, ROOT).encode())
            with open(path, "rb") as handle:
                hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=[stage[0] for stage in STAGES])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--cores", default="8")
    parser.add_argument("--dry-run", action="store_true")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    results = os.path.join(work, "results", "asap7", "rcs", "base")
    stamps = os.path.join(work, "stamps")
    os.makedirs(stamps, exist_ok=True)

    make = ["make", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
            f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"WORK_HOME={work}",
            f"NUM_CORES={args.cores}"]
    common = ["flow/config.mk", "flow/*.mk", "flow/common*"]

    # The ORFS steps of a stage depend on each other, so a parallel make
    # above must not pass its job slots down.
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}

    # A stage reruns when the content of its inputs or of any earlier stage's
    # inputs changed, so a checkout laid anew with older dates reruns nothing.
    key = ""
    stale = False
    for name, targets, result, patterns in STAGES:
        key = digest(key, patterns + common)
        stamp = os.path.join(stamps, name)
        known = open(stamp).read().strip() if os.path.exists(stamp) else ""
        present = os.path.exists(os.path.join(results, result))
        if stale or known != key or not present:
            stale = True
            print(f"flow_stage: running {name}", flush=True)
            if not args.dry_run:
                if os.path.exists(stamp):
                    os.remove(stamp)
                for target in targets:
                    subprocess.run(make + [target], cwd=ROOT, env=environment, check=True)
                with open(stamp, "w") as handle:
                    handle.write(key + "\n")
        else:
            print(f"flow_stage: {name} is up to date", flush=True)
        if name == args.stage:
            return 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
