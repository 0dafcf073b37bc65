#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BASE = os.path.join(ROOT, "build", "flow", "results", "asap7", "rcs", "base")


def sha1(path):
    hasher = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def digest(previous, paths):
    hasher = hashlib.sha256(previous.encode())
    for path in paths:
        hasher.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def flow_environment():
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    environment["TMPDIR"] = "/tmp"
    return environment


def flow_make(cores):
    return ["make", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
            f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"NUM_CORES={cores}"]


def start_eco(eco):
    """The ECO whose result this one starts from, or None for the base."""
    path = os.path.join(ROOT, "eco", eco, "start")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return handle.read().strip()


def results_of(eco):
    return os.path.join(ROOT, "build", "eco", eco, "flow", "results", "asap7", "rcs", eco)


def start_results(eco):
    start = start_eco(eco)
    return BASE if start is None else results_of(start)


def eco_settings(eco):
    """The flow's run target with the ECO script on its start's results."""
    start = start_results(eco)
    return [f"RUN_SCRIPT={ROOT}/eco/{eco}/eco.tcl", "RUN_LOG_NAME_STEM=5_eco",
            f"ECO_START_ODB={os.path.join(start, '6_final.odb')}",
            f"ECO_START_SDC={os.path.join(start, '6_final.sdc')}",
            f"ECO_START_CHAINS={os.path.join(start, 'scan_chains.txt')}"]


def files(*patterns):
    found = []
    for pattern in patterns:
        found += sorted(glob.glob(os.path.join(ROOT, pattern)))
    return found


def build(name, cores, start_as_built=False):
    # An ECO on another ECO's result builds that one first.
    if start_eco(name) is not None and not start_as_built:
        build(start_eco(name), cores)

    eco = os.path.join("build", "eco", name)
    source = os.path.join(eco, "src")
    synth_work = os.path.join(ROOT, eco, "synth")
    flow_work = os.path.join(ROOT, eco, "flow")
    results = results_of(name)
    start = start_results(name)
    stamps = os.path.join(ROOT, eco, "stamps")
    os.makedirs(stamps, exist_ok=True)
    environment = flow_environment()
    make = flow_make(cores)


    # The patched copy is cheap and always made again.
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "eco_source.py"), name, "--out", source],
                   cwd=ROOT, check=True)

    # Each step reruns when the content of its inputs changed.
    def step(name, inputs, result, action):
        key = digest("", inputs)
        stamp = os.path.join(stamps, name)
        known = open(stamp).read().strip() if os.path.exists(stamp) else ""
        if known == key and os.path.exists(result):
            print(f"eco_run: {name} is up to date", flush=True)
            return
        print(f"eco_run: running {name}", flush=True)
        if os.path.exists(stamp):
            os.remove(stamp)
        action()
        if not os.path.exists(result):
            sys.exit(f"eco_run: {name} left no {os.path.relpath(result, ROOT)}")
        with open(stamp, "w") as handle:
            handle.write(key + "\n")

    # SYNTHESIS FOR EQUIVALENCE
    # The patched RTL goes through the base's own synthesis; its netlist is
    # only the reference of the equivalence check.
    with open(os.path.join(ROOT, source, "design.json")) as handle:
        rtl = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
    synth_inputs = rtl + files("flow/config.mk", "flow/synth*", "flow/pin_access*", "constraints/*.sdc")

    def synthesize():
        shutil.rmtree(synth_work, ignore_errors=True)
        subprocess.run(make + [f"WORK_HOME={synth_work}", "VERILOG_FILES=" + " ".join(rtl),
                               "do-yosys-canonicalize", "do-yosys"], cwd=ROOT, env=environment, check=True)

    step("synth", synth_inputs, os.path.join(synth_work, "results", "asap7", "rcs", "base", "1_2_yosys.v"),
         synthesize)

    # ECO ON THE ROUTED START DATABASE
    # The start database's checksum is part of the key and is kept for the
    # run record.
    start_odb = os.path.join(start, "6_final.odb")
    for path in [start_odb, os.path.join(start, "6_final.sdc"), os.path.join(start, "scan_chains.txt")]:
        if not os.path.isfile(path):
            sys.exit(f"eco_run: the start result {os.path.relpath(path, ROOT)} is missing")
    start_sha1 = sha1(start_odb)
    # The patches reach the layout only through the script, so a change of the
    # bench alone does not rebuild it.
    eco_inputs = files(f"eco/{name}/*.tcl", "flow/config.mk", "flow/final*", "scripts/eco_run.py")
    eco_inputs += [start_odb, os.path.join(start, "6_final.sdc"), os.path.join(start, "scan_chains.txt")]
    variant = make + [f"WORK_HOME={flow_work}", f"FLOW_VARIANT={name}"]

    def apply_eco():
        shutil.rmtree(flow_work, ignore_errors=True)
        os.makedirs(results)
        with open(os.path.join(ROOT, eco, "start.sha1"), "w") as handle:
            handle.write(f"{start_sha1}  {os.path.relpath(start_odb, ROOT)}\n")
        subprocess.run(variant + ["run"] + eco_settings(name), cwd=ROOT, env=environment, check=True)
        # The run target hides the script's exit status behind tee, and the
        # script writes 5_route.odb last.
        if not os.path.exists(os.path.join(results, "5_route.odb")):
            sys.exit("eco_run: the ECO script stopped before its end")

        # The base's finish stage: fill, flavor repair of setup, egress trim,
        # final report and GDS.
        subprocess.run(variant + ["do-finish"], cwd=ROOT, env=environment, check=True)
        subprocess.run(variant + ["do-gds"], cwd=ROOT, env=environment, check=True)

    step("eco", eco_inputs, os.path.join(results, "6_final.gds"), apply_eco)
    print(f"eco_run: {name} on start database {start_sha1}")


def main():
    parser = argparse.ArgumentParser(description="build an ECO on the routed base database or on another ECO's")
    parser.add_argument("eco", help="folder under eco/")
    parser.add_argument("--cores", default="8")
    parser.add_argument("--start-as-built", action="store_true",
                        help="take the start ECO's results as they are, without checking that they are up to date")
    args = parser.parse_args()
    build(args.eco, args.cores, args.start_as_built)
    return 0


if __name__ == "__main__":
    sys.exit(main())
