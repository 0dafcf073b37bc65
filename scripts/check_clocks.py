#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "rcs", "base")

# TARGETS, ps and percent
RX_INSERTION = 150.0
RX_SKEW = 20.0
RX_DATA_SPREAD = 60.0
EGRESS_WINDOW = 40.0
CORE_INSERTION = 350.0
CORE_SKEW = 80.0
SLVT_SHARE = 32.0
MACRO_CLOCK_PINS = 10
BUDGET_SINKS = ["earliest", "median", "latest", "macro"]

CORNERS = [("SS", "slow", "SLOW_LIB_FILES"), ("FF", "fast", "FAST_LIB_FILES")]
LANES = ["rxa", "rxb"]

problems = []


def problem(message):
    problems.append(message)
    print("FAIL " + message, file=sys.stderr)


def lane_ports(lane):
    return ["%s_data[%d]" % (lane, bit) for bit in range(32)] + ["%s_valid" % lane] + \
        ["%s_tag[%d]" % (lane, bit) for bit in range(2)]


EGRESS_PORTS = ["tx_data[%d]" % bit for bit in range(64)] + ["tx_valid"] + ["tx_tag[%d]" % bit for bit in range(2)]


def flow_variables(names, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    scratch = os.path.join(work, "orfs")
    command = ["make", "-s", "-f", os.path.join(flow_home, "Makefile"),
               "DESIGN_CONFIG=%s" % os.path.join(ROOT, "flow", "config.mk"),
               "WORK_HOME=%s" % scratch] + ["print-%s" % name for name in names]
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=300)
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(\w+): (.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).strip()
    missing = [name for name in names if not values.get(name)]
    if result.returncode != 0 or missing:
        raise RuntimeError("the flow did not give %s: %s" % (", ".join(missing) or "its settings",
                                                             result.stderr.strip()[-400:]))
    return values


def number(text):
    value = float(text)
    if not math.isfinite(value) or abs(value) > 1e6:
        raise ValueError(text)
    return value


def run_corner(args, label, name, libraries, settings):
    figures_file = os.path.join(args.work, "figures_%s.txt" % name)
    log_file = os.path.join(args.work, "openroad_%s.log" % name)
    if os.path.exists(figures_file):
        os.remove(figures_file)
    environment = dict(os.environ,
                       LIB_FILES=libraries,
                       ODB_FILE=args.odb,
                       SDC_FILE=args.sdc,
                       SPEF_FILE=args.spef or "",
                       SET_RC_TCL=settings["SET_RC_TCL"],
                       CLOCK_WIRE_LAYER=args.clock_layer or settings["MIN_CLK_ROUTING_LAYER"],
                       CORNER_NAME=label,
                       IDEAL_CLOCKS_OK="1" if args.pre_cts else "0",
                       FIGURES_FILE=figures_file)
    command = ["openroad", "-threads", str(args.threads), "-no_splash", "-exit",
               os.path.join(ROOT, "scripts", "clock_tables.tcl")]
    with open(log_file, "w") as log:
        try:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            problem("%s: openroad ran past %d s (%s)" % (label, args.timeout, log_file))
            return None
        except OSError as error:
            problem("%s: openroad did not start: %s" % (label, error))
            return None
    lines = open(figures_file).read().splitlines() if os.path.exists(figures_file) else []
    if "refused" in lines:
        trees = [line.split() for line in lines if line.startswith("tree ")]
        missing = ["%s (%s loads on the port net that are no repeaters, %s clock pins on the largest net)"
                   % (fields[1], fields[3], fields[4]) for fields in trees if fields[2] != "built"]
        problem("%s: no clock tree in %s for %s; give --pre-cts for ideal figures" % (label, args.odb, ", ".join(missing)))
        return None
    if code != 0 or not lines or lines[-1] != "end":
        tail = open(log_file).read().splitlines()[-5:]
        problem("%s: openroad stopped with code %d before its figures were complete (%s): %s"
                % (label, code, log_file, " | ".join(tail)))
        return None
    return parse(label, lines)


def parse(label, lines):
    corner = {"capture": {lane: {} for lane in LANES}, "egress": {}, "flops": [], "macros": [], "trees": {},
              "budget": {}}
    capture_lines = {lane: 0 for lane in LANES}
    for line in lines:
        fields = line.split()
        try:
            kind = fields[0]
            if kind in ("corner", "end"):
                continue
            elif kind == "parasitics":
                corner["parasitics"] = fields[1:]
            elif kind == "tree":
                corner["trees"][fields[1]] = fields[2]
            elif kind == "capture" and fields[1] in LANES:
                corner["capture"][fields[1]][fields[2]] = (fields[3], number(fields[4]), number(fields[5]))
                capture_lines[fields[1]] += 1
            elif kind == "egress":
                corner["egress"][fields[1]] = (number(fields[2]), number(fields[3]), number(fields[4]))
            elif kind == "flop":
                corner["flops"].append((fields[1], number(fields[2])))
            elif kind == "macro":
                corner["macros"].append((fields[1], number(fields[2])))
            elif kind == "budget":
                corner["budget"][fields[1]] = {"sink": fields[2], "arrival": number(fields[3]), "cells": []}
            elif kind == "level":
                corner["budget"][fields[1]]["cells"].append((fields[2], fields[3], number(fields[4]), number(fields[5])))
            elif kind == "cells":
                corner["cells"] = [int(field) for field in fields[1:5]]
            elif kind == "area":
                corner["area"] = [number(field) for field in fields[1:4]]
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            problem("%s: line not understood: %s" % (label, line))
    for lane in LANES:
        found = sorted(corner["capture"][lane])
        if found != sorted(lane_ports(lane)) or capture_lines[lane] != len(found):
            problem("%s: %d capture flops found for %s, expected the 35 of %s_data, %s_valid and %s_tag"
                    % (label, capture_lines[lane], lane, lane, lane, lane))
    if sorted(corner["egress"]) != sorted(EGRESS_PORTS):
        problem("%s: %d egress outputs found, expected 67" % (label, len(corner["egress"])))
    if not corner["flops"]:
        problem("%s: no flop on core_clk" % label)
    if len(corner["macros"]) != MACRO_CLOCK_PINS:
        problem("%s: %d macro clock pins on core_clk, expected %d" % (label, len(corner["macros"]), MACRO_CLOCK_PINS))
    for sink in BUDGET_SINKS:
        if sink not in corner["budget"] or not corner["budget"][sink]["cells"]:
            problem("%s: no latency budget for the %s core_clk sink" % (label, sink))
    for key in ("parasitics", "cells", "area"):
        if key not in corner:
            problem("%s: no %s line" % (label, key))
    return corner


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title, body):
    return "%s\n%s\n\n%s\n" % (title, "-" * len(title), body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--spef", help="parasitics for both corners; without it, estimated from placement")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--pre-cts", action="store_true", help="accept a database without a clock tree, with ideal clocks")
    parser.add_argument("--clock-layer", help="layer for the estimated clock wires; default the flow's MIN_CLK_ROUTING_LAYER")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "clock_tables"))
    parser.add_argument("--out", help="also write the tables to this file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each corner")
    args = parser.parse_args()
    args.odb = os.path.abspath(args.odb)
    args.sdc = os.path.abspath(args.sdc)
    args.work = os.path.abspath(args.work)
    if args.spef:
        args.spef = os.path.abspath(args.spef)
    os.makedirs(args.work, exist_ok=True)

    # INPUTS
    for path in [args.odb, args.sdc] + ([args.spef] if args.spef else []):
        if not os.path.exists(path):
            problem("no file %s" % path)
    if problems:
        return 1
    try:
        settings = flow_variables([variable for _, _, variable in CORNERS] + ["SET_RC_TCL", "MIN_CLK_ROUTING_LAYER"],
                                  args.work)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        problem(str(error))
        return 1
    for _, _, variable in CORNERS:
        for library in settings[variable].split():
            if not os.path.exists(library):
                problem("%s names %s, which does not exist" % (variable, library))
    if problems:
        return 1

    # ONE SESSION PER CORNER
    corners = {}
    for label, name, variable in CORNERS:
        corners[label] = run_corner(args, label, name, settings[variable], settings)
    if problems or any(corner is None for corner in corners.values()):
        return 1

    ideal = any(state != "built" for corner in corners.values() for state in corner["trees"].values())
    parasitics = corners["SS"]["parasitics"]
    if parasitics[0] == "spef":
        source = "parasitics from %s" % os.path.relpath(parasitics[1], ROOT)
    else:
        source = "parasitics estimated from placement, clock wires as %s" % parasitics[1]
    clocks = "ideal clocks, no tree built: clock figures are not judged" if ideal else "propagated clocks"
    verdict = []

    def judge(value, limit, clock_figure=True):
        if clock_figure and ideal:
            return "ideal"
        result = "PASS" if value <= limit + 1e-9 else "FAIL"
        verdict.append(result)
        return result

    document = ["Clock and skew tables", "=====================", "",
                "Database %s, %s, %s. Figures are late arrivals in ps with the SDC's derates and driving cells, "
                "from one openroad session per corner." % (os.path.relpath(args.odb, ROOT), source, clocks), ""]

    # INGRESS LANES
    insertion_rows, skew_rows, spread_rows = [], [], []
    for label, _, _ in CORNERS:
        for lane in LANES:
            flops = corners[label]["capture"][lane]
            clock = [flops[port][1] for port in flops]
            delays = {port: flops[port][2] for port in flops}
            insertion = max(clock)
            insertion_rows.append([label, lane, "%.1f" % min(clock), "%.1f" % insertion, "%.0f" % RX_INSERTION,
                                   judge(insertion, RX_INSERTION)])
            skew = max(clock) - min(clock)
            skew_rows.append([label, lane, "%.1f" % skew, "%.0f" % RX_SKEW, judge(skew, RX_SKEW)])
            fastest = min(delays, key=delays.get)
            slowest = max(delays, key=delays.get)
            spread = delays[slowest] - delays[fastest]
            spread_rows.append([label, lane, "%.1f (%s)" % (delays[fastest], fastest),
                                "%.1f (%s)" % (delays[slowest], slowest), "%.1f" % spread, "%.0f" % RX_DATA_SPREAD,
                                judge(spread, RX_DATA_SPREAD, clock_figure=False)])
    document.append(section("Rx clock insertion, pin to capture flops",
                            table(["corner", "lane", "min", "max", "limit", "result"], insertion_rows)))
    document.append(section("Capture-flop skew",
                            table(["corner", "lane", "skew", "limit", "result"], skew_rows)))
    document.append(section("Pin-to-flop data delay spread",
                            table(["corner", "lane", "shortest", "longest", "spread", "limit", "result"], spread_rows)))

    capture_rows = []
    for lane in LANES:
        for port in lane_ports(lane):
            row = [port]
            for label, _, _ in CORNERS:
                _, clock, delay = corners[label]["capture"][lane][port]
                row += ["%.1f" % clock, "%.1f" % delay]
            capture_rows.append(row)
    document.append(section("Capture flops",
                            table(["input", "SS clock", "SS data", "FF clock", "FF data"], capture_rows)))

    # EGRESS
    egress_rows = []
    worst = {label: (0.0, "") for label, _, _ in CORNERS}
    for port in EGRESS_PORTS:
        row = [port]
        offsets = []
        for label, _, _ in CORNERS:
            rise, fall, forwarded = corners[label]["egress"][port]
            pair = [rise - forwarded, fall - forwarded]
            row += ["%.1f" % pair[0], "%.1f" % pair[1]]
            offsets += pair
            extreme = max(pair, key=abs)
            if abs(extreme) >= abs(worst[label][0]):
                worst[label] = (extreme, port)
        row.append(judge(max(abs(offset) for offset in offsets), EGRESS_WINDOW))
        egress_rows.append(row)
    document.append(section("Egress outputs against tx_clk at its pin",
                            "Each figure is the output's arrival less tx_clk's rising arrival at its pin, "
                            "for a rising and a falling output; the window is %.0f ps either side.\n\n" % EGRESS_WINDOW +
                            table(["output", "SS rise", "SS fall", "FF rise", "FF fall", "result"], egress_rows) +
                            "\n\n" + table(["corner", "tx_clk arrival", "worst offset", "output"],
                                           [[label, "%.1f" % corners[label]["egress"]["tx_valid"][2],
                                             "%.1f" % worst[label][0], worst[label][1]] for label, _, _ in CORNERS])))

    # CORE CLOCK
    core_rows = []
    for label, _, _ in CORNERS:
        sinks = corners[label]["flops"] + corners[label]["macros"]
        earliest = min(sinks, key=lambda sink: sink[1])
        latest = max(sinks, key=lambda sink: sink[1])
        macro_times = [time for _, time in corners[label]["macros"]]
        skew = latest[1] - earliest[1]
        core_rows.append([label, str(len(corners[label]["flops"])),
                          "%.1f to %.1f" % (min(macro_times), max(macro_times)),
                          "%.1f (%s)" % (earliest[1], earliest[0]), "%.1f (%s)" % (latest[1], latest[0]),
                          judge(latest[1], CORE_INSERTION), "%.1f" % skew, judge(skew, CORE_SKEW)])
    document.append(section("core_clk insertion and skew",
                            "Insertion limit %.0f ps, skew limit %.0f ps, over every flop and the %d macro clock pins.\n\n"
                            % (CORE_INSERTION, CORE_SKEW, MACRO_CLOCK_PINS) +
                            table(["corner", "flops", "macro pins", "earliest", "latest", "insertion result",
                                   "skew", "skew result"], core_rows)))

    # LATENCY BUDGET
    # A tree cell is a buffer that the tree builder or the bank-crossing step
    # placed; the last cell is the gate copy or leaf buffer that drives the sink.
    budget_rows = []
    for label, _, _ in CORNERS:
        for sink in BUDGET_SINKS:
            entry = corners[label]["budget"][sink]
            cells = entry["cells"]
            trunk = cells[0][2]
            root = (cells[1][2] if len(cells) > 1 else entry["arrival"]) - cells[0][2]
            tree = (cells[-1][2] - cells[1][2]) if len(cells) > 2 else 0.0
            last = cells[-1][3] - cells[-1][2]
            leaf_net = entry["arrival"] - cells[-1][3]
            budget_rows.append([label, sink, entry["sink"], "%.1f" % trunk, "%.1f" % root,
                                "%.1f (%d)" % (tree, max(len(cells) - 2, 0)), "%.1f (%s)" % (last, cells[-1][1]),
                                "%.1f" % leaf_net, "%.1f" % entry["arrival"]])
    document.append(section("core_clk latency budget by level",
                            "Port and trunk run from the core_clk pin to the tree's root buffer, root is that buffer "
                            "and its net, tree is every further buffer with its net (their count in brackets), last "
                            "cell is the gate copy or leaf buffer that drives the sink, and leaf net its wire.\n\n" +
                            table(["corner", "sink", "pin", "port and trunk", "root", "tree", "last cell", "leaf net",
                                   "insertion"], budget_rows)))

    # CELLS AND UTILIZATION
    slvt, lvt, rvt, other = corners["SS"]["cells"]
    cells = slvt + lvt + rvt + other
    cell_area, macro_area, core_area = corners["SS"]["area"]
    share = 100.0 * slvt / cells if cells else float("nan")
    if not cells or core_area <= 0:
        problem("no standard cells or no core area in %s" % args.odb)
        return 1
    utilization = 100.0 * (cell_area + macro_area) / core_area
    document.append(section("Threshold voltage and utilization",
                            "Taps, fillers and decaps are left out of both figures.\n\n" + table(
                                ["figure", "value", "limit", "result"],
                                [["SLVT cells", "%d of %d, %.1f%%" % (slvt, cells, share), "%.0f%%" % SLVT_SHARE,
                                  judge(share, SLVT_SHARE, clock_figure=False)],
                                 ["LVT, RVT, other cells", "%d, %d, %d" % (lvt, rvt, other), "", ""],
                                 ["utilization", "%.1f%% (%.0f um2 cells, %.0f um2 macros, %.0f um2 core)"
                                  % (utilization, cell_area, macro_area, core_area), "", "reported"]])))

    text = "\n".join(document)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    misses = verdict.count("FAIL")
    if misses:
        print("CLOCK TABLES FAIL: %d of %d judged figures miss their limit" % (misses, len(verdict)))
        return 1
    print("CLOCK TABLES PASS: %d judged figures%s" % (len(verdict), ", clock figures ideal" if ideal else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
