#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The testbench comes first so that its timescale holds for the RTL after it.
BENCH = ["tb/xprop_tb.sv", "tb/icg_model.sv", "tb/fakeram_256x128.sv", "tb/fakeregfile_128x64.sv"]
CHECKED = "tx_valid, tx_tag, rej_valid after core_rst_n, hreadyout, hresp after hresetn"
EXPECTED_BEATS = 2
EXPECTED_RECORDS = 1


def fail(message):
    print("XPROP CHECK FAIL: " + message)
    return 1


def tail(text, count=15):
    return "\n".join(text.strip().splitlines()[-count:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", help="folder that replaces rtl/ for every RTL file of design.json")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "xprop"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the build and for the run")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # SOURCES
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(ROOT, path) for path in BENCH]
    for path in design["files"]:
        if args.rtl and path.startswith("rtl/"):
            sources.append(os.path.join(os.path.abspath(args.rtl), path[len("rtl/"):]))
        else:
            sources.append(os.path.join(ROOT, path))
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        return fail("missing sources: " + ", ".join(missing))

    # BUILD
    # Icarus cannot read the property implications of the RTL's assertions,
    # which stand under ifndef SYNTHESIS, and -gno-assertions drops the rest.
    image = os.path.join(work, "xprop.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-gno-assertions", "-DSYNTHESIS", "-s", "xprop_tb", "-o", image] + sources
    try:
        build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail("iverilog did not run: %s" % error)
    with open(os.path.join(work, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0 or not os.path.exists(image):
        return fail("iverilog stopped with code %d\n%s" % (build.returncode, tail(build.stdout + build.stderr)))

    # RUN
    try:
        run = subprocess.run(["vvp", "-n", image], cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail("vvp did not finish: %s" % error)
    log = run.stdout + run.stderr
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(log)

    # REPORT
    for line in log.splitlines():
        if re.match(r"XPROP (UNKNOWN|PHANTOM|IN_RESET|AHB|STALL)", line):
            print(line)
    summary = re.search(r"^XPROP SUMMARY core_samples=(\d+) ahb_samples=(\d+) reset_samples=(\d+) unknown=(\d+) "
                        r"faults=(\d+) tx_beats=(\d+) reject_records=(\d+)$", log, re.MULTILINE)
    if run.returncode != 0:
        return fail("vvp stopped with code %d\n%s" % (run.returncode, tail(log)))
    if not summary:
        return fail("no summary line in %s\n%s" % (os.path.join(work, "run.log"), tail(log)))
    core, ahb, in_reset, unknown, faults, beats, records = (int(value) for value in summary.groups())
    print("checked %s: %d core cycles, %d hclk cycles, %d core cycles in reset" % (CHECKED, core, ahb, in_reset))
    print("unknown or floating values %d, other faults %d, egress beats %d of %d, reject records %d of %d"
          % (unknown, faults, beats, EXPECTED_BEATS, records, EXPECTED_RECORDS))
    if min(core, ahb, in_reset) == 0:
        return fail("an output was never sampled")
    if unknown or faults:
        return fail("%d unknown or floating control outputs, %d other faults" % (unknown, faults))
    if beats != EXPECTED_BEATS or records != EXPECTED_RECORDS:
        return fail("the orders sent after reset did not come out as expected")
    if not re.search(r"^XPROP PASS$", log, re.MULTILINE) or re.search(r"^XPROP FAIL", log, re.MULTILINE):
        return fail("the testbench did not end with XPROP PASS")
    print("XPROP CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
