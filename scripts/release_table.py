#!/usr/bin/env python3
"""Write the README's table of targets from one release run.

The run is `make signoff` with its output kept in a log. The table reads the
three sign-off reports (build/signoff/rcs, rcs_sell_only and
rcs_lane_counters), the clock tables and the views' read-back of the last
ECO's database, and the own
checks' verdict lines in the log. It replaces the lines between the two
markers in README.md. A missing report, figure or verdict line fails the
script and leaves README.md as it was."""
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BEGIN = "<!-- release table: written by scripts/release_table.py; do not edit by hand -->"
END = "<!-- end of release table -->"
ECO = os.path.join(ROOT, "build", "eco", "lane_counters")


class Missing(Exception):
    pass


def report(name):
    path = os.path.join(ROOT, "build", "signoff", name, "report.json")
    if not os.path.isfile(path):
        raise Missing("no sign-off report %s" % os.path.relpath(path, ROOT))
    return json.load(open(path))


def figure(data, check, name):
    try:
        return data["checks"][check]["figures"][name]["value"]
    except KeyError:
        raise Missing("%s: no figure %s in check %s" % (data.get("name"), name, check))


def item(data, check, name):
    for entry in data["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    raise Missing("%s: no item %s in check %s" % (data.get("name"), name, check))


def verdict(data):
    passed = sum(1 for check in data["checks"].values() if check["status"] == "pass")
    return "SIGNOFF %s, %d checks passed" % (data["verdict"], passed)


def rows(text, pattern, section):
    start = text.find(section)
    if start < 0:
        raise Missing("clock tables: no section %r" % section)
    found = re.findall(pattern, text[start:start + 20000], re.M)
    if not found:
        raise Missing("clock tables: no row in %r" % section)
    return found


def log_line(log, pattern, what):
    matches = list(re.finditer(pattern, log, re.M))
    if not matches:
        raise Missing("the log has no %s" % what)
    return matches[-1]


def ps(value_ns):
    return "%+.3f ps" % (value_ns * 1000)


def worst_slew(text):
    match = re.search(r"worst (\S+) ([\d.]+) ns", text)
    if not match:
        raise Missing("electrical: no worst slew in %r" % text)
    return "%.1f ps (%s)" % (float(match.group(2)) * 1000, match.group(1))


def table(args):
    base, sell_only, eco = report("rcs"), report("rcs_sell_only"), report("rcs_lane_counters")
    tables = open(os.path.join(ECO, "clock_tables", "tables.rst")).read()
    readback = open(os.path.join(ECO, "views", "readback", "readback.rst")).read()
    log = open(args.log).read()

    core = {corner: (low, high, skew) for corner, _, _, _, low, _, high, _, _, skew, _ in rows(
        tables, r"^(SS|FF)\s+(\d+)\s+([\d.]+) to ([\d.]+)\s+([\d.]+) \((\S+)\)\s+([\d.]+) \((\S+)\)\s+"
                r"(PASS|FAIL)\s+([\d.]+)\s+(PASS|FAIL)", "core_clk insertion and skew")}
    insertion = {(corner, lane): (low, high) for corner, lane, low, high, _ in rows(
        tables, r"^(SS|FF)\s+(rxa|rxb)\s+([\d.]+)\s+([\d.]+)\s+150\s+(PASS|FAIL)", "Rx clock insertion")}
    capture = {(corner, lane): skew for corner, lane, skew, _ in rows(
        tables, r"^(SS|FF)\s+(rxa|rxb)\s+([\d.]+)\s+20\s+(PASS|FAIL)", "Capture-flop skew")}
    spread = {(corner, lane): value for corner, lane, value, _ in rows(
        tables, r"^(SS|FF)\s+(rxa|rxb)\s+\S+ \(\S+\)\s+\S+ \(\S+\)\s+([\d.]+)\s+60\s+(PASS|FAIL)",
        "Pin-to-flop data delay spread")}
    egress = [[float(value) for value in values] for values in rows(
        tables, r"^tx_\S+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+PASS",
        "Egress outputs against tx_clk")]
    if re.search(r"^tx_\S+(\s+-?[\d.]+){4}\s+FAIL", tables, re.M):
        raise Missing("clock tables: an egress output fails")
    slvt = rows(tables, r"^SLVT cells\s+(\d+) of (\d+), ([\d.]+)%", "Threshold voltage")[0]
    judged = log_line(log, r"^CLOCK TABLES (PASS|FAIL): (\d+) judged figures", "clock tables verdict")
    scan = log_line(log, r"^(\d+) scan flops in the netlist, (\d+) listed in (\d+) chains", "scan count")
    scan_verdict = log_line(log, r"^SCAN (PASS|FAIL)", "scan verdict").group(1)
    xprop = log_line(log, r"^XPROP CHECK (PASS|FAIL)", "four-state verdict").group(1)
    views = log_line(log, r"^VIEWS (PASS|FAIL): (\d+) views", "views verdict")
    reading = log_line(log, r"^READBACK (PASS|FAIL)(: [^\n]*)?", "read-back verdict")
    if ("Passed" if reading.group(1) == "PASS" else "Failed") not in readback:
        raise Missing("readback.rst disagrees with the log's read-back verdict")

    def corner_pair(table_, lane):
        return "%s and %s ps" % (table_[("SS", lane)], table_[("FF", lane)])

    hold = lambda data, corner: figure(data, "slack", "hold_slack_func_%s_ns" % corner)
    lines = [
        ("sign-off of the base database, `rcs`", "SIGNOFF PASS", verdict(base), "`signoff run`"),
        ("sign-off of the sell-only ECO database, `rcs_sell_only`", "SIGNOFF PASS", verdict(sell_only),
         "`signoff run`"),
        ("sign-off of the lane-counter ECO database, `rcs_lane_counters`", "SIGNOFF PASS", verdict(eco),
         "`signoff run`"),
        ("throughput, both lanes at full rate (patched bench)", "416 orders per 1,000 cycles or more",
         "%.2f" % figure(eco, "bench", "bench_orders_per_kcycle"), "bench `workload`"),
        ("latency, last ingress beat to second egress beat", "24 core cycles or less",
         "%.1f" % figure(eco, "bench", "bench_latency_cycles"), "bench `latency`"),
        ("mutants, overall and control logic (patched RTL)", "85% and 70%",
         "%.1f%% and %.1f%%" % (figure(eco, "mutants", "mutants_percent"),
                                figure(eco, "mutants", "control_mutants_percent")), "`signoff run`"),
        ("coverage of lines and branches (patched RTL)", "90% each",
         "%.1f%% and %.1f%%" % (figure(eco, "coverage", "lines_percent"),
                                figure(eco, "coverage", "branches_percent")), "`signoff run`"),
        ("sell-only ECO size: cells added and moved, nets rerouted", "160, 0 and 600 at most",
         "%d, %d and %d" % (figure(sell_only, "frozen", "cells_added"), figure(sell_only, "frozen", "cells_moved"),
                            figure(sell_only, "frozen", "nets_rerouted")), "`signoff run` (frozen)"),
        ("lane-counter ECO size: cells added and moved, nets rerouted", "100, 0 and 400 at most",
         "%d, %d and %d" % (figure(eco, "frozen", "cells_added"), figure(eco, "frozen", "cells_moved"),
                            figure(eco, "frozen", "nets_rerouted")), "`signoff run` (frozen)"),
        ("setup after routing, SS with OCV, func and shift", "met",
         "%s and %s" % (ps(figure(eco, "slack", "setup_slack_func_SS_ns")),
                        ps(figure(eco, "slack", "setup_slack_shift_SS_ns"))), "`signoff run`"),
        ("hold after routing, func, SS and FF", "met",
         "%s and %s" % (ps(hold(eco, "SS")), ps(hold(eco, "FF"))), "`signoff run`"),
        ("egress offset to tx_clk, SS and FF", "within 40 ps",
         "%.1f to %.1f ps (SS), %.1f to %.1f ps (FF)"
         % (min(min(row[:2]) for row in egress), max(max(row[:2]) for row in egress),
            min(min(row[2:]) for row in egress), max(max(row[2:]) for row in egress)), "`make eco-clocks`"),
        ("core_clk insertion and skew, SS", "350 ps, 80 ps",
         "%s to %s ps, skew %s ps" % core["SS"], "`make eco-clocks`"),
        ("core_clk insertion and skew, FF", "350 ps, 80 ps",
         "%s to %s ps, skew %s ps" % core["FF"], "`make eco-clocks`"),
        ("rx insertion, SS", "150 ps",
         "rxa %s to %s ps, rxb %s to %s ps" % (insertion[("SS", "rxa")] + insertion[("SS", "rxb")]),
         "`make eco-clocks`"),
        ("rx capture-flop skew, SS and FF", "20 ps",
         "rxa %s, rxb %s" % (corner_pair(capture, "rxa"), corner_pair(capture, "rxb")), "`make eco-clocks`"),
        ("rx pin-to-flop data spread, SS and FF", "60 ps",
         "rxa %s, rxb %s" % (corner_pair(spread, "rxa"), corner_pair(spread, "rxb")), "`make eco-clocks`"),
        ("clock slew at TT", "60 ps", item(eco, "clocks", "slew/func/TT").split(" (")[0], "`signoff run`"),
        ("data slew at SS", "320 ps", worst_slew(item(eco, "electrical", "slew/func/SS")),
         "`signoff run`"),
        ("SLVT share of cells", "32% or less", "%s%% (%s of %s)" % (slvt[2], slvt[0], slvt[1]),
         "`make eco-clocks`"),
        ("router violations and judged DRC markers", "none",
         "%d and %d" % (figure(eco, "routing", "router_violations"), figure(eco, "drc", "drc_violations")),
         "`signoff run`"),
        ("LVS", "clean", eco["checks"]["lvs"]["status"], "`signoff run`"),
        ("static IR drop", "3% or less", "%.2f%%, estimate" % figure(eco, "ir", "ir_drop_pct"), "`signoff run`"),
        ("power at TT", "reported", "%.1f mW, estimate" % figure(eco, "power", "power_mw"), "`signoff run`"),
        ("cells", "at most 100,000", "%d synthesized (patched RTL), %d after the ECO"
         % (figure(eco, "size", "synth_cells"), figure(eco, "placement", "placed_cells")), "`signoff run`"),
        ("clock and skew tables", "pass", "%s, %s judged figures" % judged.groups(), "`make eco-clocks`"),
        ("scan shift through every chain", "pass", "%s, %s flops in %s chains"
         % (scan_verdict, scan.group(2), scan.group(3)), "`make eco-scan`"),
        ("four-state run after reset (patched RTL)", "no unknown control output", xprop, "`make eco-xprop`"),
        ("hand-off views", "built and read back", "%s views %s, read-back %s"
         % (views.group(2), views.group(1), reading.group(1)), "`make eco-views`"),
    ]
    out = ["| target | limit | result | source |", "|---|---|---|---|"]
    out += ["| %s |" % " | ".join(line) for line in lines]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="output of the release run's make signoff")
    parser.add_argument("--readme", default=os.path.join(ROOT, "README.md"))
    args = parser.parse_args()
    try:
        lines = table(args)
    except (Missing, OSError) as error:
        print("RELEASE TABLE FAIL: %s" % error)
        return 1
    text = open(args.readme).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        print("RELEASE TABLE FAIL: %s lacks one pair of table markers" % args.readme)
        return 1
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    with open(args.readme, "w") as handle:
        handle.write(head + BEGIN + "\n" + "\n".join(lines) + "\n" + END + tail)
    print("RELEASE TABLE PASS: %d rows written to %s" % (len(lines) - 2, os.path.relpath(args.readme, ROOT)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
