#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

from check_clocks import flow_variables

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "rcs", "base")
SCRIPT = os.path.join(ROOT, "flow", "views.tcl")

# The macros have only a typical view, which the flow's SS and FF lists carry too.
CORNERS = [("slow", ["SLOW_LIB_FILES"]), ("fast", ["FAST_LIB_FILES"]),
           ("typical", ["TC_NLDM_LIB_FILES", "ADDITIONAL_LIBS"])]
SIGNOFF_CORNERS = ["slow", "fast"]
SHARED_VIEWS = ["rcs.spef", "rcs.sdc", "rcs_model.sdc", "rcs.v", "rcs.lef"]
SHIFT_VIEWS = ["rcs_shift.sdc"]
CROSSCHECK_TOLERANCE = 0.01
REPORT_SLEW = 40.0
REPORT_LOAD = 10.0

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message, flush=True)


def verdict(summary):
    if failures:
        print("VIEWS FAIL: %d %s" % (len(failures), "problem" if len(failures) == 1 else "problems"))
        return 1
    print("VIEWS PASS: " + summary)
    return 0


def session(role, corners, args, settings, libraries, threads):
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    environment.update(VIEWS_ROLE=role,
                       VIEWS_CORNERS=" ".join(corners),
                       VIEWS_ODB=args.odb,
                       VIEWS_SDC=args.sdc,
                       VIEWS_SHIFT_SDC=args.shift_sdc,
                       VIEWS_OUT=args.out,
                       VIEWS_RCX_RULES=settings["RCX_RULES"],
                       VIEWS_FIGURES=os.path.join(args.logs, role + ".figures"))
    for corner, files in libraries.items():
        environment["VIEWS_LIBS_" + corner.upper()] = " ".join(files)
    command = ["openroad", "-threads", str(threads), "-no_splash", "-exit", SCRIPT]
    log = open(os.path.join(args.logs, role + ".log"), "w")
    # The functional SDC sources its parts by paths from the project's root.
    process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                               start_new_session=True)
    return role, process, log, time.time()


def finish(job, timeout):
    role, process, log, start = job
    try:
        code = process.wait(timeout=max(1.0, start + timeout - time.time()))
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        log.close()
        fail("%s: openroad ran past %d s and was stopped (%s)" % (role, timeout, log.name))
        return None
    log.close()
    print("%s: openroad exited with %d after %.0f s" % (role, code, time.time() - start), flush=True)
    if code != 0:
        tail = open(log.name, errors="replace").read().splitlines()[-3:]
        fail("%s: openroad exited with %d (%s): %s" % (role, code, log.name, " | ".join(tail)))
        return None
    figures_file = os.path.join(os.path.dirname(log.name), role + ".figures")
    lines = open(figures_file).read().splitlines() if os.path.exists(figures_file) else []
    if not lines or lines[-1] != "end":
        fail("%s: the session stopped before its last step (%s)" % (role, log.name))
        return None
    figures = {}
    for line in lines[:-1]:
        fields = line.split()
        if fields:
            figures.setdefault(fields[0], []).append(fields[1:])
    warnings = {}
    for line in open(log.name, errors="replace"):
        match = re.match(r"\[WARNING (\w+-\d+)\]", line)
        if match:
            warnings[match.group(1)] = warnings.get(match.group(1), 0) + 1
    if warnings:
        print("%s: warnings %s" % (role, ", ".join("%s x%d" % item for item in sorted(warnings.items()))))
    for label, missing, partial in figures.get("annotation", []):
        print("%s: %s drivers without parasitics, %s partly without" % (label, missing, partial))
        if int(partial):
            print("WARN %s: %s nets are only partly annotated from rcs.spef" % (label, partial))
    for unclocked, registers in figures.get("unclocked", []):
        print("%s: %s of %s register clock pins get no rising edge in OpenSTA" % (role, unclocked, registers))
    return figures


def lef_pins(path):
    signals, supplies = [], []
    name = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["PIN"]:
            name = fields[1]
        elif fields[:1] == ["USE"] and name:
            (supplies if fields[1] in ("POWER", "GROUND") else signals).append(name)
            name = None
    return signals, supplies


def netlist_ports(path):
    count = 0
    declarations = re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*\S+\s*;", open(path).read(), re.M)
    for high, low in declarations:
        count += abs(int(high) - int(low)) + 1 if high else 1
    return count


def driving_cells(path):
    return sum(1 for line in open(path) if line.startswith("set_driving_cell"))


def liberty_pins(path):
    return len(re.findall(r"^\s*pin\s*\(", open(path).read(), re.M))


def negative_delays(path):
    pins = set()
    pin = table = None
    for line in open(path):
        match = re.match(r"\s*(pin|cell_rise|cell_fall|rise_transition|fall_transition)\(\"?([^\")]*)", line)
        if match and match.group(1) == "pin":
            pin = match.group(2)
        elif match:
            table = match.group(1)
        elif table and line.strip().startswith("values("):
            values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", line)]
            if table.startswith("cell_") and min(values, default=0.0) < 0:
                pins.add(pin)
            table = None
    return sorted(pins)


def model_outline(path):
    conditions = {}
    pins = {}
    arcs = {}
    pin = arc = table = None
    depth = arc_depth = 0
    for line in open(path):
        stripped = line.strip()
        match = re.match(r"nom_(voltage|temperature)\s*:\s*([-\d.]+)", stripped)
        if match and pin is None:
            conditions[match.group(1)] = float(match.group(2))
        match = re.match(r"pin\(\"([^\"]*)\"\)", stripped)
        if match:
            pin = match.group(1)
            pins[pin] = {"direction": None, "clock": False}
        elif stripped.startswith("timing()"):
            arc = {"pin": pin, "related_pin": "", "timing_type": "", "timing_sense": "", "tables": {}}
            arc_depth = depth
        elif arc is not None:
            match = re.match(r"(related_pin|timing_type|timing_sense)\s*:\s*\"?([^\";]*)", stripped)
            table_match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint"
                                   r"|fall_constraint)\((\w*)\)", stripped)
            if match:
                arc[match.group(1)] = match.group(2)
            elif table_match:
                table = arc["tables"].setdefault(table_match.group(1), {"template": table_match.group(2)})
            elif table is not None and re.match(r"(index_1|index_2|values)\(", stripped):
                numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", stripped.split("(", 1)[1])]
                table[stripped.split("(")[0]] = numbers
        elif pin is not None:
            match = re.match(r"(direction|clock)\s*:\s*(\w+)", stripped)
            if match:
                pins[pin][match.group(1)] = match.group(2) if match.group(1) == "direction" else match.group(2) == "true"
        depth += line.count("{") - line.count("}")
        if arc is not None and depth <= arc_depth:
            key = (arc["pin"], arc["related_pin"], arc["timing_type"], arc["timing_sense"],
                   tuple(sorted(arc["tables"])))
            arcs[key] = arc["tables"]
            arc = table = None
    return conditions, pins, arcs


def interpolate(index, point):
    if len(index) < 2:
        return 0, 0, 0.0
    upper = min(max(1, sum(1 for value in index if value < point)), len(index) - 1)
    return upper - 1, upper, (point - index[upper - 1]) / (index[upper] - index[upper - 1])


def table_value(tables, name, slew, load):
    table = tables.get(name, {})
    values = table.get("values", [])
    if not values:
        return None
    first = table.get("index_1", [slew])
    second = table.get("index_2", [load])
    if len(values) != len(first) * len(second):
        return None
    low, high, fraction = interpolate(first, slew)
    columns = len(second)
    row = [values[low * columns + column] * (1 - fraction) + values[high * columns + column] * fraction
           for column in range(columns)]
    low, high, fraction = interpolate(second, load)
    return row[low] * (1 - fraction) + row[high] * fraction


def table_axes(path, arcs):
    templates = {}
    name = None
    for line in open(path):
        match = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if match:
            name = match.group(1)
            templates[name] = {}
        elif name:
            match = re.match(r"\s*(variable_\d)\s*:\s*(\w+)", line)
            if match:
                templates[name][match.group(1)] = match.group(2)
            elif line.strip() == "}":
                name = None
    counts = {}
    for (_, _, kind, _, _), tables in arcs.items():
        for table in tables.values():
            variables = templates.get(table.get("template"), {})
            if kind.endswith("_clock_tree_path"):
                wanted = {"variable_1": "input_net_transition"}
                label = "clock tree over input slew"
            elif "rise_constraint" in tables or "fall_constraint" in tables:
                wanted = {"variable_1": "constrained_pin_transition", "variable_2": "related_pin_transition"}
                label = "check over data and clock slew"
            else:
                wanted = {"variable_1": "input_net_transition", "variable_2": "total_output_net_capacitance"}
                label = "delay over input slew and load"
            points = len(table.get("index_1", [])) * max(1, len(table.get("index_2", [])))
            if variables != wanted or len(table.get("values", [])) != points or points < 4:
                label = "other"
            counts[label] = counts.get(label, 0) + 1
    return counts


def check_models(out, present):
    outlines = {}
    for corner, _ in CORNERS:
        name = "rcs_%s.lib" % corner
        if name in present:
            outlines[corner] = model_outline(os.path.join(out, name))
    if "slow" not in outlines:
        return

    _, reference_pins, reference_arcs = outlines["slow"]

    # SCAN ARCS
    # No shift model is written, so the chip times the chains' ports by these.
    chains = sorted(pin for pin in reference_pins if pin.startswith("scan_in["))
    kinds = {}
    for pin, _, kind, _, _ in reference_arcs:
        kinds.setdefault(pin, set()).add(kind)
    for scan_in in chains:
        scan_out = scan_in.replace("scan_in", "scan_out")
        if not {"setup_rising", "hold_rising"} <= kinds.get(scan_in, set()) \
                or "rising_edge" not in kinds.get(scan_out, set()):
            fail("rcs_slow.lib: %s or %s lacks its setup, hold or clock-to-output arc" % (scan_in, scan_out))
    if not chains:
        fail("rcs_slow.lib has no scan_in pins")

    # CORNERS ALIKE
    # Every model has the slow model's pins, clocks and arcs, at conditions of its own.
    for corner, (conditions, pins, arcs) in outlines.items():
        name = "rcs_%s.lib" % corner
        clocks = sorted(pin for pin, attributes in pins.items() if attributes["clock"])
        insertion = [table_value(arcs.get(("core_clk", "", kind, "positive_unate", ("cell_fall", "cell_rise")), {}),
                                 "cell_rise", REPORT_SLEW, 0.0)
                     for kind in ("min_clock_tree_path", "max_clock_tree_path")]
        forwarded = table_value(arcs.get(("tx_clk", "core_clk", "rising_edge", "", ("cell_rise", "rise_transition")),
                                         {}), "cell_rise", REPORT_SLEW, REPORT_LOAD)
        print("%s: %s V, %s C; clocks %s; at %g ps on core_clk, core_clk tree %s to %s ps and tx_clk rise %s ps "
              "after core_clk at %g fF"
              % (name, conditions.get("voltage"), conditions.get("temperature"), " ".join(clocks), REPORT_SLEW,
                 *["%.0f" % value if value is not None else "none" for value in insertion + [forwarded]],
                 REPORT_LOAD))

        # Every table of every arc is indexed by slew, and a delay also by load.
        counts = table_axes(os.path.join(out, name), arcs)
        print("%s: %s tables" % (name, ", ".join("%d %s" % (count, label) for label, count in sorted(counts.items()))))
        if counts.get("other"):
            fail("%s: %d tables lack an input slew or output load axis" % (name, counts["other"]))
        if corner == "slow":
            continue
        changed = sorted(pin for pin in set(pins) | set(reference_pins) if pins.get(pin) != reference_pins.get(pin))
        if changed:
            fail("%s: pins %s differ from rcs_slow.lib" % (name, " ".join(changed[:3])))
        missing = sorted(set(reference_arcs) - set(arcs))
        extra = sorted(set(arcs) - set(reference_arcs))
        for label, keys in (("lacks", missing), ("adds", extra)):
            if keys:
                fail("%s %s %d arcs against rcs_slow.lib, for example %s"
                     % (name, label, len(keys), " ".join("%s<-%s:%s" % key[:3] for key in keys[:3])))
    # EARLY MODELS
    # Each early model has its model's conditions, pins and arcs, the same
    # checks, and no clock-to-output arrival later than the model's.
    for corner, (conditions, pins, arcs) in outlines.items():
        name = "rcs_%s_early.lib" % corner
        if name not in present:
            continue
        early_conditions, early_pins, early_arcs = model_outline(os.path.join(out, name))
        counts = table_axes(os.path.join(out, name), early_arcs)
        if counts.get("other"):
            fail("%s: %d tables lack an input slew or output load axis" % (name, counts["other"]))
        if early_conditions != conditions or early_pins != pins or set(early_arcs) != set(arcs):
            fail("%s: conditions, pins or arcs differ from rcs_%s.lib" % (name, corner))
            continue
        later = []
        changed = 0
        for key, tables in arcs.items():
            for table, late in tables.items():
                early = early_arcs[key].get(table, {})
                if table.endswith("_constraint") or key[2].endswith("_clock_tree_path"):
                    if early.get("values") != late.get("values"):
                        fail("%s: %s of %s<-%s:%s differs from rcs_%s.lib" % (name, table, *key[:3], corner))
                    continue
                pairs = list(zip(early.get("values", []), late.get("values", [])))
                if len(pairs) != len(late.get("values", [])) or not pairs:
                    fail("%s: %s of %s<-%s:%s has another size than in rcs_%s.lib" % (name, table, *key[:3], corner))
                    continue
                if table.startswith("cell_"):
                    changed += any(first < second for first, second in pairs)
                    if any(first > second + 1e-3 for first, second in pairs):
                        later.append("%s<-%s:%s" % key[:3])
        print("%s: %d delay tables earlier than in rcs_%s.lib" % (name, changed, corner))
        if later:
            fail("%s: %d delay tables later than in rcs_%s.lib, for example %s"
                 % (name, len(later), corner, " ".join(later[:3])))

    seen = {}
    for corner, (conditions, _, _) in outlines.items():
        key = (conditions.get("voltage"), conditions.get("temperature"))
        if key in seen:
            fail("rcs_%s.lib and rcs_%s.lib are both at %s V and %s C" % (seen[key], corner, *key))
        seen[key] = corner


def sdc_outline(path):
    text = open(path).read()
    clocks = sorted(re.findall(r"^create(?:_generated)?_clock -name (\S+)", text, re.M))
    delayed = set()
    referenced = set()
    for options, ports in re.findall(r"^set_(?:input|output)_delay (.*)\[get_ports \{([^}]*)\}\]\s*$", text, re.M):
        delayed.update(ports.split())
        if "-reference_pin" in options:
            referenced.update(ports.split())
    cases = dict((port, value) for value, port in
                 re.findall(r"^set_case_analysis (\S+) \[get_ports \{([^}]*)\}\]", text, re.M))
    return clocks, delayed, referenced, cases


def check_shift(out, present):
    if "rcs.sdc" not in present or "rcs_shift.sdc" not in present:
        return
    clocks, delayed, _, cases = sdc_outline(os.path.join(out, "rcs.sdc"))
    shift_clocks, shift_delayed, referenced, shift_cases = sdc_outline(os.path.join(out, "rcs_shift.sdc"))
    print("rcs_shift.sdc: clocks %s; %d ports with delays, %d of them against a reference pin; scan_en at %s"
          % (" ".join(shift_clocks), len(shift_delayed), len(referenced), shift_cases.get("scan_en", "none")))
    if shift_clocks != clocks:
        fail("rcs_shift.sdc has clocks %s, rcs.sdc %s" % (" ".join(shift_clocks), " ".join(clocks)))
    if shift_delayed != delayed:
        fail("rcs_shift.sdc and rcs.sdc give delays on other ports: %s"
             % " ".join(sorted(shift_delayed ^ delayed)[:5]))
    if shift_cases.get("scan_en") != "1" or cases.get("scan_en") != "0":
        fail("scan_en is held at %s in rcs_shift.sdc and at %s in rcs.sdc, not at 1 and 0"
             % (shift_cases.get("scan_en"), cases.get("scan_en")))


def check_shared(out, figures, present):
    signals, powers, grounds = [int(field) for field in figures["terminals"][0]]
    if "rcs.lef" in present:
        pins, supplies = lef_pins(os.path.join(out, "rcs.lef"))
        print("rcs.lef: %d signal and %d supply pins; database: %d signal, %d power and %d ground terminals"
              % (len(pins), len(supplies), signals, powers, grounds))
        if len(pins) != signals or len(set(pins)) != len(pins) or len(supplies) != powers + grounds:
            fail("rcs.lef has %d signal and %d supply pins, the database %d and %d"
                 % (len(pins), len(supplies), signals, powers + grounds))
    if "rcs.sdc" in present and "rcs_model.sdc" in present:
        full = driving_cells(os.path.join(out, "rcs.sdc"))
        stripped = driving_cells(os.path.join(out, "rcs_model.sdc"))
        print("rcs.sdc: %d driving cells; rcs_model.sdc: %d" % (full, stripped))
        if stripped:
            fail("rcs_model.sdc still sets %d driving cells" % stripped)
    if "rcs.v" in present:
        ports = netlist_ports(os.path.join(out, "rcs.v"))
        if ports != signals:
            fail("rcs.v has %d port bits, the database %d signal terminals" % (ports, signals))
        clashes = figures["clashes"][0]
        if int(clashes[0]):
            fail("rcs.v: %s nets are named like an instance (%s), which Verilog readers reject"
                 % (clashes[0], " ".join(clashes[1:])))
    return signals + powers + grounds


def check_model(path, figures, terminals):
    name = os.path.basename(path)
    library = name[:-len(".lib")]

    # write_timing_model lists the supply terminals as plain input pins.
    count = liberty_pins(path)
    if count != terminals:
        fail("%s has %d pins, the database %d terminals" % (name, count, terminals))
    negative = negative_delays(path)
    if negative:
        fail("%s has negative delays on %s" % (name, ", ".join(negative)))

    # Every table of the stock model is replaced, and at the first data slew
    # the check values match write_timing_model's own.
    tables = [fields[1:] for fields in figures.get("tables", []) if fields[0] == library]
    for written, left in tables:
        print("%s: %s tables timed on the database, %s left from write_timing_model" % (name, written, left))
        if int(left) or not int(written):
            fail("%s: %s tables left from write_timing_model, %s timed" % (name, left, written))
    for compared, difference, arc in figures.get("crosscheck", []):
        print("%s: %s check values against write_timing_model, at most %s ps apart (%s)"
              % (name, compared, difference, arc))
        if not int(compared) or not float(difference) <= CROSSCHECK_TOLERANCE:
            fail("%s: check arc %s is %s ps from write_timing_model" % (name, arc, difference))
    if not tables or not figures.get("crosscheck"):
        fail("%s: the session gave no table or cross-check figures" % name)

    # Each forwarded clock has a rising_edge and a falling_edge arc, and each
    # of them one delay and one transition table without a path.
    for fields in figures.get("forwarded", []):
        print("%s: forwarded clocks %s, %s tables without a path dropped" % (name, " ".join(fields[:-1]) or "none",
                                                                           fields[-1]))
        if int(fields[-1]) != 4 * len(fields[:-1]):
            fail("%s: %s tables dropped, expected 4 for each forwarded clock" % (name, fields[-1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--out", required=True, help="folder for the hand-off views")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--shift-sdc", default=os.path.join(ROOT, "constraints", "shift.sdc"))
    parser.add_argument("--gds", help="layout to copy; default 6_final.gds beside the database")
    parser.add_argument("--no-gds", action="store_true", help="write the views without the layout")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()
    args.odb = os.path.abspath(args.odb)
    args.sdc = os.path.abspath(args.sdc)
    args.shift_sdc = os.path.abspath(args.shift_sdc)
    args.out = os.path.abspath(args.out)
    args.logs = os.path.join(args.out, "logs")
    if args.gds is None and not args.no_gds:
        args.gds = os.path.join(os.path.dirname(args.odb), "6_final.gds")

    # INPUTS
    for path in [args.odb, args.sdc, args.shift_sdc, SCRIPT] + ([args.gds] if args.gds else []):
        if not os.path.isfile(path):
            fail("no file %s" % path)
    if failures:
        return verdict("")

    # Old views are removed first, so that none of them can stand in for a missing one.
    views = SHARED_VIEWS + SHIFT_VIEWS + ["rcs_%s%s.lib" % (corner, early) for corner, _ in CORNERS
                                          for early in ("", "_early")] + ["rcs.gds"]
    for name in views:
        if os.path.isfile(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    shutil.rmtree(args.logs, ignore_errors=True)
    os.makedirs(args.logs)
    try:
        settings = flow_variables(sorted({name for _, names in CORNERS for name in names}) + ["RCX_RULES"], args.logs)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        fail(str(error))
        return verdict("")
    libraries = {}
    for corner, names in CORNERS:
        libraries[corner] = " ".join(settings[name] for name in names).split()
        for path in libraries[corner]:
            if not os.path.isfile(path):
                fail("%s names %s, which does not exist" % (" ".join(names), path))
    if failures:
        return verdict("")

    # SHARED VIEWS
    shared = finish(session("shared", SIGNOFF_CORNERS, args, settings, libraries, args.threads), args.timeout)

    # TIMING MODELS AND SHIFT CONSTRAINTS
    # One session a corner and one for the shift mode, run side by side on a
    # share of the threads each.
    models = {}
    shift = None
    if shared is not None:
        threads = max(1, args.threads // (len(CORNERS) + 1))
        jobs = [session(corner, [corner], args, settings, libraries, threads) for corner, _ in CORNERS]
        jobs.append(session("shift", SIGNOFF_CORNERS, args, settings, libraries, threads))
        for job in jobs:
            models[job[0]] = finish(job, args.timeout)
        shift = models.pop("shift")

    # LAYOUT
    if args.gds:
        try:
            shutil.copyfile(args.gds, os.path.join(args.out, "rcs.gds"))
        except OSError as error:
            fail("GDS not copied: %s" % error)
    else:
        views.remove("rcs.gds")
        print("note: no GDS copied (--no-gds)")

    # CHECKS
    present = []
    for name in views:
        path = os.path.join(args.out, name)
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            present.append(name)
        else:
            fail("%s is missing or empty" % name)
    if shared is not None:
        terminals = check_shared(args.out, shared, present)
        for corner, _ in CORNERS:
            for name in ("rcs_%s.lib" % corner, "rcs_%s_early.lib" % corner):
                if name in present:
                    check_model(os.path.join(args.out, name), models.get(corner) or {}, terminals)
        check_models(args.out, present)
        if shift is not None:
            check_shift(args.out, present)

    for name in views:
        path = os.path.join(args.out, name)
        if os.path.isfile(path):
            print("%-16s %12d bytes" % (name, os.path.getsize(path)))
    return verdict("%d views in %s" % (len(views), args.out))


if __name__ == "__main__":
    sys.exit(main())
