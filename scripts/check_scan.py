#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM")
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "rcs", "base")

# CHAINS AND CELLS
CHAIN_CLOCKS = ["core_clk"] * 8 + ["rxa_clk", "rxb_clk", "hclk"]
FAMILIES = ("SIMPLE", "INVBUF", "AO", "OA", "SEQ")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# The kit's clock gate has a state table that read_liberty leaves out. This
# model latches ENA or SE while CLK is low, as the cell does.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 20:
        print("FAIL " + message)


def plain(name):
    return name.replace("\\", "")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail("%s line %d is not 'chain position flop clock'" % (path, number))
                continue
            chain, position, flop, clock = int(fields[0]), int(fields[1]), plain(fields[2]), fields[3]
            chains.setdefault(chain, []).append((position, flop, clock))
    for chain in range(len(CHAIN_CLOCKS)):
        flops = sorted(chains.get(chain, []))
        if not flops:
            fail("chain %d is empty or missing" % chain)
            continue
        if [flop[0] for flop in flops] != list(range(len(flops))):
            fail("chain %d positions are not 0 to %d" % (chain, len(flops) - 1))
        clocks = sorted(set(flop[2] for flop in flops))
        if clocks != [CHAIN_CLOCKS[chain]]:
            fail("chain %d runs on %s, planned %s" % (chain, " ".join(clocks), CHAIN_CLOCKS[chain]))
        chains[chain] = [flop[1] for flop in flops]
    for chain in sorted(chains):
        if chain >= len(CHAIN_CLOCKS):
            fail("chain %d is not planned" % chain)
    return chains


def read_netlist(path):
    modules = set()
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            kind, name = match.groups()
            if kind == "module":
                modules.add(name)
            elif kind not in KEYWORDS:
                instances[plain(name)] = kind
    return modules, instances


def run(command, log, timeout, cwd=None):
    # The tool runs in its own process group, so that a time-out also stops
    # the compilers that verilator starts.
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except OSError as error:
            fail("%s cannot run: %s" % (command[0], error))
            return False
        try:
            code = process.wait(timeout=max(timeout, 1))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail("%s timed out after %d s (log %s)" % (command[0], timeout, log))
            return False
    if code != 0:
        fail("%s exited with %d (log %s)" % (command[0], code, log))
        return False
    return True


def cell_models(kinds, work, timeout):
    # Standard cells from the kit's Liberty through yosys, clock gates from the
    # model above, macros as empty shells and physical cells as empty modules.
    thresholds = set()
    for kind in kinds:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", kind)
        if match:
            thresholds.add(THRESHOLDS[match.group(1)])
    libraries = []
    for threshold in sorted(thresholds):
        for family in FAMILIES:
            found = sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (family, threshold))))
            if not found:
                fail("no %s %s Liberty in %s" % (family, threshold, LIBERTY))
                return None
            libraries.append(found[-1])
    gates = sorted(kind for kind in kinds if kind.startswith("ICG"))
    macros = sorted(kind for kind in kinds if os.path.exists(os.path.join(LIBERTY, kind + ".lib")))
    physical = sorted(kind for kind in kinds if PHYSICAL.match(kind))
    wanted = sorted(kinds - set(gates) - set(physical))

    script = ["read_liberty -ignore_miss_func %s" % library for library in libraries]
    script += ["read_liberty -lib %s" % os.path.join(LIBERTY, macro + ".lib") for macro in macros]
    script += ["select %s" % " ".join(wanted), "write_verilog -noattr -selected cells.v",
               "write_verilog -noattr -blackboxes macros.v"]
    with open(os.path.join(work, "cells.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    if not run(["yosys", "-q", "-s", "cells.ys"], os.path.join(work, "yosys.log"), timeout, cwd=work):
        return None

    text = ""
    for name in ("cells.v", "macros.v"):
        with open(os.path.join(work, name)) as handle:
            text += handle.read()
    missing = sorted(set(wanted) - set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)))
    if missing:
        fail("no model for %s" % " ".join(missing))
        return None
    text += "".join(CLOCK_GATE.format(name=gate) for gate in gates)
    text += "".join("module %s;\nendmodule\n" % kind for kind in physical)
    with open(os.path.join(work, "models.v"), "w") as handle:
        handle.write(text)
    return os.path.join(work, "models.v")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("chains", nargs="?", default=os.path.join(RESULTS, "scan_chains.txt"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for the build and the run together")
    args = parser.parse_args()
    start = time.time()

    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            fail("no file %s" % path)
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail("%s is not on PATH" % tool)
    if failures:
        return 1

    # CHAIN LIST AND NETLIST
    chains = read_chains(args.chains)
    modules, instances = read_netlist(args.netlist)
    if "rcs" not in modules:
        fail("%s holds no module rcs" % args.netlist)
    scan_flops = set(name for name, kind in instances.items() if kind.startswith("SDFH"))
    listed = set()
    for chain, flops in chains.items():
        for flop in flops:
            if flop in listed:
                fail("%s is listed twice" % flop)
            listed.add(flop)
            if flop not in scan_flops:
                fail("chain %d lists %s, which is no scan flop of the netlist" % (chain, flop))
    for flop in sorted(scan_flops - listed)[:5]:
        fail("scan flop %s is in no chain" % flop)
    print("%d scan flops in the netlist, %d listed in %d chains" % (len(scan_flops), len(listed), len(chains)))
    if failures:
        return 1

    # MODELS AND BUILD
    work = os.path.abspath(args.work)
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    models = cell_models(set(instances.values()) - modules, work, args.timeout)
    if models is None:
        return 1
    build = ["verilator", "--binary", "-j", "2", "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH", "--Mdir", os.path.join(work, "obj"),
             "-o", "scan_sim", os.path.join(ROOT, "tb", "scan_tb.sv"), os.path.abspath(args.netlist), models]
    remaining = int(args.timeout - (time.time() - start))
    if not run(build, os.path.join(work, "verilator.log"), remaining):
        return 1
    print("built in %.0f s" % (time.time() - start))

    # SHIFT
    # Every bit must pass every flop of its chain, so the shift runs for twice
    # the longest chain.
    lengths = dict((chain, len(flops)) for chain, flops in chains.items())
    cycles = 2 * max(lengths.values()) + 16
    remaining = int(args.timeout - (time.time() - start))
    log = os.path.join(work, "shift.log")
    if not run([os.path.join(work, "obj", "scan_sim"), "+cycles=%d" % cycles], log, remaining):
        return 1
    inputs = {}
    outputs = {}
    with open(log) as handle:
        text = handle.read()
    for cycle, scan_in, scan_out in re.findall(r"^SHIFT (\d+) (\S+) (\S+)$", text, re.M):
        inputs[int(cycle)] = scan_in
        outputs[int(cycle)] = scan_out
    if "SHIFT DONE" not in text or sorted(outputs) != list(range(1, cycles + 1)):
        fail("the shift stopped before %d cycles (log %s)" % (cycles, log))
        return 1

    # COMPARE
    # After rising edge k the last flop of a chain of n holds the input of edge
    # k - n + 1, inverted n times because every SDFH stage drives only QN. Bit
    # k of each integer below belongs to edge k, and a bit that is not 0 or 1
    # counts as wrong.
    def bits(values, chain):
        word = unknown = 0
        for cycle in range(1, cycles + 1):
            value = values[cycle]
            if re.fullmatch(r"[0-9a-fA-F]+", value) is None:
                unknown |= 1 << cycle
            else:
                word |= ((int(value, 16) >> chain) & 1) << cycle
        return word, unknown

    def wrong(source, sink, unknown, delay, inversion):
        window = ((1 << (cycles + 1)) - 1) ^ ((1 << delay) - 1)
        expected = (source << (delay - 1)) ^ (window if inversion else 0)
        return ((expected ^ sink) | unknown) & window

    for chain in sorted(chains):
        length = lengths[chain]
        inversion = length & 1
        compared = cycles - length + 1
        source, _ = bits(inputs, chain)
        sink, unknown = bits(outputs, chain)
        errors = wrong(source, sink, unknown, length, inversion)
        status = "pass"
        if errors:
            # Find the delay and polarity that the output does follow.
            best = min((bin(wrong(source, sink, unknown, delay, polarity)).count("1") / float(cycles - delay + 1),
                        delay, polarity) for delay in range(1, cycles // 2 + 1) for polarity in (0, 1))
            follows = "the output follows no delay" if best[0] > 0.01 else \
                "the output follows the input after %d edges%s" % (best[1], ", inverted" if best[2] else "")
            first = (errors & -errors).bit_length() - 1
            fail("chain %d (%s, %d flops): %d of %d bits wrong, first at edge %d, %s"
                 % (chain, CHAIN_CLOCKS[chain], length, bin(errors).count("1"), compared, first, follows))
            status = "FAIL"
        print("chain %2d  %-8s %5d flops  %s  %5d bits compared  %s"
              % (chain, CHAIN_CLOCKS[chain], length, "inverting" if inversion else "true     ", compared, status))
    print("shift of %d cycles, %.0f s in all" % (cycles, time.time() - start))
    return 1 if failures else 0


if __name__ == "__main__":
    code = main()
    print("SCAN %s: %d failures" % ("FAIL" if code else "PASS", len(failures)))
    sys.exit(code)
