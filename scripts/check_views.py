#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time

from check_clocks import flow_variables, table

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "views_readback.tcl")

# The macros have only a typical view, which the flow's SS and FF lists carry too.
CORNERS = [("slow", ["SLOW_LIB_FILES"]), ("typical", ["TC_NLDM_LIB_FILES", "ADDITIONAL_LIBS"]),
           ("fast", ["FAST_LIB_FILES"])]
VIEWS = ["rcs.lef", "rcs.v", "rcs.spef", "rcs.sdc", "rcs_shift.sdc", "rcs_model.sdc"] + \
    ["rcs_%s%s.lib" % (corner, early) for corner, _ in CORNERS for early in ("", "_early")]
GDS_TOLERANCE = 0.005

# ARCS COMPARED
# The model and the database are timed alike: the same clocks, every input
# at one slew and every output at one load, no derate, no uncertainty, no
# input delays and tx_clk as a plain output. Each arc is timed at two slews
# and two loads. 20 ps and 10 fF lie on the models' axes, and 60 ps and
# 30 fF between two of their points, so that the interpolation is checked too.
# A model session reads the model for late arrivals and the early model for
# early ones, as chip timing does (read_liberty -max and -min).
# A "rise" or "output" figure is the latest arrival at the output after the
# clock edge at the block's pin (rise only, or the later of rise and fall),
# an "earliest" figure the earliest arrival there (the earlier of rise and
# fall), and a "setup" or "hold" figure the model's setup or hold value at
# the input. The two egress figures are the worst setup and hold slack of
# the egress outputs against forwarded tx_clk with the flow's egress
# constraints, timed last.
SLEWS = [20.0, 60.0]
LOADS = [10.0, 30.0]
TOLERANCE = 3.0
ARCS = [
    ("tx_clk", "core_clk", "rise"),
    ("tx_data[0]", "core_clk", "output"),
    ("rej_data[0]", "core_clk", "output"),
    ("hrdata[0]", "hclk", "output"),
    ("scan_out[0]", "core_clk", "output"),
    ("rxa_data[0]", "rxa_clk", "setup"),
    ("rxb_data[0]", "rxb_clk", "setup"),
    ("hwdata[0]", "hclk", "setup"),
    ("scan_in[0]", "core_clk", "setup"),
    ("tx_data[0]", "core_clk", "earliest"),
    ("rej_data[0]", "core_clk", "earliest"),
    ("hrdata[0]", "hclk", "earliest"),
    ("scan_out[0]", "core_clk", "earliest"),
    ("rxa_data[0]", "rxa_clk", "hold"),
    ("rxb_data[0]", "rxb_clk", "hold"),
    ("hwdata[0]", "hclk", "hold"),
    ("scan_in[0]", "core_clk", "hold"),
    ("egress", "tx_clk", "egress_setup"),
    ("egress", "tx_clk", "egress_hold"),
]

# A warning about an object that a reader could not match, for example
# STA-0366 "port 'x' not found", STA-0201 "instance u_rcs port x not found"
# or ORD-2001 "LEF macro rcs pin x missing from liberty cell".
UNMATCHED = re.compile(r"not found|missing from|no liberty cell", re.I)

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message, flush=True)


def verdict(summary):
    if failures:
        print("READBACK FAIL: %d %s" % (len(failures), "problem" if len(failures) == 1 else "problems"))
        return 1
    print("READBACK PASS: " + summary)
    return 0


def arc_label(port, clock, kind):
    if kind in ("setup", "hold"):
        return "%s %s to %s" % (port, kind, clock)
    if kind.startswith("egress_"):
        return "egress %s slack at %s" % (kind.split("_")[1], clock)
    return "%s to %s%s" % (clock, port, {"rise": ", rise", "earliest": ", earliest"}.get(kind, ""))


# NETLIST PORTS
def netlist_ports(path):
    text = open(path).read()
    header = re.search(r"^\s*module\s+rcs\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        return None
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    declarations = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;",
                                                 text, re.M):
        declarations[name] = (direction, "[%s:%s] " % (high, low) if high else "")
    if sorted(declarations) != sorted(names):
        return None
    return [(name,) + declarations[name] for name in names]


def write_wrapper(ports, path):
    lines = ["module rcs_readback (%s);" % ", ".join(name for name, _, _ in ports)]
    lines += ["  %s %s%s;" % (direction, width, name) for name, direction, width in ports]
    lines.append("  rcs u_rcs (%s);" % ", ".join(".%s(%s)" % (name, name) for name, _, _ in ports))
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def without_input_delays(source, path):
    kept = []
    skipping = False
    for line in open(source):
        if skipping or line.startswith("set_input_delay "):
            skipping = line.rstrip().endswith("\\")
            continue
        kept.append(line)
    with open(path, "w") as copy:
        copy.write("".join(kept))


# ABSTRACT
def lef_macro(path):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    pin = use = layer = None
    rects = []
    for line in open(path):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif fields[0] == "ORIGIN" and pin is None:
            macro["origin"] = (float(fields[1]), float(fields[2]))
        elif fields[0] == "PIN":
            pin, use, rects = fields[1], "SIGNAL", []
        elif pin and fields[0] == "USE":
            use = fields[1]
        elif pin and fields[0] == "LAYER":
            layer = fields[1]
        elif pin and fields[0] == "RECT":
            rects.append((layer,) + tuple(float(value) for value in fields[1:5]))
        elif pin and fields[:2] == ["END", pin]:
            macro["pins"][pin] = (use, rects)
            pin = None
    return macro


# LAYOUT
def check_layout(gds, lef):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("this Python has no klayout module, so rcs.gds is not read (run with $PYTHON_EXE)")
        return
    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    print("rcs.gds: top cells %s" % " ".join(tops))
    if tops != ["rcs"]:
        fail("rcs.gds has top cells %s, not rcs alone" % " ".join(tops))
        if "rcs" not in tops:
            return
    top = layout.cell("rcs")
    box = top.dbbox()
    macro = lef_macro(lef)
    if macro["size"] is None:
        fail("rcs.lef has no SIZE")
        return
    left, bottom = -macro["origin"][0], -macro["origin"][1]
    expected = (left, bottom, left + macro["size"][0], bottom + macro["size"][1])
    found = (box.left, box.bottom, box.right, box.top)
    print("rcs.gds: bounding box %.3f %.3f %.3f %.3f um; rcs.lef: SIZE %.3f BY %.3f"
          % (found + macro["size"]))
    if any(abs(a - b) > GDS_TOLERANCE for a, b in zip(found, expected)):
        fail("rcs.gds bounds %.3f %.3f %.3f %.3f um, rcs.lef %.3f %.3f %.3f %.3f" % (found + expected))

    labels = {}
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(kdb.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((text.x, text.y))
    signals = {name: rects for name, (use, rects) in macro["pins"].items() if use not in ("POWER", "GROUND")}
    unlabelled = []
    for name, rects in sorted(signals.items()):
        if not any(x1 - GDS_TOLERANCE <= x <= x2 + GDS_TOLERANCE and y1 - GDS_TOLERANCE <= y <= y2 + GDS_TOLERANCE
                   for _, x1, y1, x2, y2 in rects for x, y in labels.get(name, [])):
            unlabelled.append(name)
    print("rcs.gds: %d of %d LEF signal pins labelled on a pin shape" % (len(signals) - len(unlabelled), len(signals)))
    if unlabelled:
        fail("rcs.gds has no label on %d LEF signal pins, for example %s" % (len(unlabelled), " ".join(unlabelled[:3])))


# SESSIONS
def start(name, settings, args):
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    environment.update(settings)
    environment["READBACK_FIGURES"] = os.path.join(args.logs, name + ".figures")
    environment.setdefault("READBACK_SLEW", "%g" % args.slews[0])
    environment.setdefault("READBACK_LOAD", "%g" % args.loads[0])
    environment["READBACK_ARCS"] = " ".join("{%s} %s %s" % arc for arc in ARCS)
    log = open(os.path.join(args.logs, name + ".log"), "w")
    command = ["openroad", "-threads", "1", "-no_splash", "-exit", SCRIPT]
    process = subprocess.Popen(command, cwd=args.logs, env=environment, stdout=log, stderr=subprocess.STDOUT,
                               start_new_session=True)
    return name, process, log, time.time()


def finish(job, timeout):
    name, process, log, begun = job
    try:
        code = process.wait(timeout=max(1.0, begun + timeout - time.time()))
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        log.close()
        fail("%s: openroad ran past %d s and was stopped (%s)" % (name, timeout, log.name))
        return None
    log.close()
    print("%s: openroad exited with %d after %.0f s" % (name, code, time.time() - begun), flush=True)
    text = open(log.name, errors="replace").read()
    unmatched = re.findall(r"^\[WARNING (\w+-\d+)\] (.*)$", text, re.M)
    unmatched = [(code_name, message) for code_name, message in unmatched if UNMATCHED.search(message)]
    if unmatched:
        fail("%s: %d warnings of unmatched objects, first %s %s" % (name, len(unmatched), *unmatched[0]))
    warnings = {}
    for code_name in re.findall(r"^\[WARNING (\w+-\d+)\]", text, re.M):
        warnings[code_name] = warnings.get(code_name, 0) + 1
    if warnings:
        print("%s: warnings %s" % (name, ", ".join("%s x%d" % item for item in sorted(warnings.items()))))
    if code != 0:
        fail("%s: openroad exited with %d (%s): %s" % (name, code, log.name, " | ".join(text.splitlines()[-3:])))
        return None
    path = os.path.splitext(log.name)[0] + ".figures"
    lines = open(path).read().splitlines() if os.path.exists(path) else []
    if not lines or lines[-1] != "end":
        fail("%s: the session stopped before its last step (%s)" % (name, log.name))
        return None
    figures = {}
    for line in lines[:-1]:
        fields = line.split()
        if fields:
            figures.setdefault(fields[0], []).append(fields[1:])
    return figures


def judge_session(name, figures):
    for fields in figures.get("unbound", []):
        if int(fields[0]):
            fail("%s: %s cells have no Liberty view, for example %s" % (name, fields[0], " ".join(fields[1:])))
    for view, pin in figures.get("missing", []):
        if view == "netlist":
            fail("%s: abstract pin %s is left open on u_rcs (no port of rcs.v, or dropped at link)" % (name, pin))
        else:
            fail("%s: port %s has no pin in the %s" % (name, pin, view))
    for master, cell in figures.get("master", []):
        if master != "rcs" or cell.split("/")[-1] != "rcs":
            fail("%s: u_rcs is linked to %s (abstract) and %s (model)" % (name, master, cell))
    for fields in figures.get("annotation", []):
        missing, loadless, partial = fields[:3]
        print("%s: %s drivers without loads and without parasitics" % (name, loadless))
        if int(missing) or int(partial):
            fail("%s: rcs.spef leaves %s loaded drivers without parasitics (%s) and %s partly without"
                 % (name, missing, " ".join(fields[3:]) or "none listed", partial))
    arcs = {}
    for port, clock, kind, value in figures.get("arc", []):
        arcs[(port, clock, kind)] = None if value == "none" else float(value)
    for kind, value in figures.get("crpr", []):
        arcs[("crpr", kind)] = None if value == "none" else float(value)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--out", required=True, help="folder for the logs and the summary")
    parser.add_argument("--no-gds", action="store_true", help="read back every view but the layout")
    parser.add_argument("--slews", type=float, nargs="+", default=SLEWS, help="input slews at every port in ps")
    parser.add_argument("--loads", type=float, nargs="+", default=LOADS, help="loads on every output in fF")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE,
                        help="largest difference in ps between a model and the database")
    parser.add_argument("--threads", type=int, default=4, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()
    args.views = os.path.abspath(args.views)
    args.out = os.path.abspath(args.out)
    args.logs = os.path.join(args.out, "logs")
    os.makedirs(args.logs, exist_ok=True)
    for name in os.listdir(args.logs):
        if name.endswith((".log", ".figures")):
            os.remove(os.path.join(args.logs, name))
    view = {name: os.path.join(args.views, name) for name in VIEWS + ["rcs.gds"]}

    # INPUTS
    needed = VIEWS + ([] if args.no_gds else ["rcs.gds"])
    for name in needed:
        if not os.path.isfile(view[name]) or os.path.getsize(view[name]) == 0:
            fail("%s is missing or empty" % view[name])
    if failures:
        return verdict("")
    ports = netlist_ports(view["rcs.v"])
    if not ports:
        fail("rcs.v: no module rcs with a declaration for each port")
        return verdict("")
    wrapper = os.path.join(args.logs, "rcs_readback.v")
    write_wrapper(ports, wrapper)
    model_constraints = os.path.join(args.logs, "rcs_model_no_input_delays.sdc")
    without_input_delays(view["rcs_model.sdc"], model_constraints)
    try:
        names = sorted({name for _, names in CORNERS for name in names} | {"TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"})
        settings = flow_variables(names, args.logs)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        fail(str(error))
        return verdict("")
    libraries = {corner: " ".join(settings[name] for name in names) for corner, names in CORNERS}
    lefs = " ".join(settings[name] for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"))
    for path in (" ".join(libraries.values()) + " " + lefs).split():
        if not os.path.isfile(path):
            fail("the flow names %s, which does not exist" % path)
    if failures:
        return verdict("")

    # LAYOUT
    if args.no_gds:
        print("note: rcs.gds not read (--no-gds)")
    else:
        check_layout(view["rcs.gds"], view["rcs.lef"])

    # OPENROAD SESSIONS
    # Each model is read in a session of its own, because with several
    # corners loaded the fast view takes the slow delays.
    flat = {"READBACK_LEFS": lefs, "READBACK_NETLIST": view["rcs.v"], "READBACK_TOP": "rcs",
            "READBACK_SPEF": view["rcs.spef"]}
    sessions = []
    points = [(slew, load) for slew in args.slews for load in args.loads]
    for corner, _ in CORNERS:
        for slew, load in points:
            point = {"READBACK_SLEW": "%g" % slew, "READBACK_LOAD": "%g" % load}
            suffix = "%s_%gps_%gff" % (corner, slew, load)
            sessions.append(("model_" + suffix, dict(point, READBACK_ROLE="model", READBACK_TOP="rcs_readback",
                                                     READBACK_LEFS=settings["TECH_LEF"] + " " + view["rcs.lef"],
                                                     READBACK_LIBS=view["rcs_%s.lib" % corner],
                                                     READBACK_MIN_LIBS=view["rcs_%s_early.lib" % corner],
                                                     READBACK_NETLIST=wrapper, READBACK_SDC=view["rcs_model.sdc"])))
            sessions.append(("database_" + suffix, dict(flat, READBACK_ROLE="database",
                                                        READBACK_LIBS=libraries[corner],
                                                        READBACK_SDC=model_constraints, **point)))
    for name in ("rcs.sdc", "rcs_shift.sdc"):
        sessions.append((name.replace(".", "_"), dict(flat, READBACK_ROLE="constraints",
                                                      READBACK_LIBS=libraries["slow"], READBACK_SDC=view[name])))
    results = {}
    waiting = list(sessions)
    running = []
    while waiting or running:
        while waiting and len(running) < max(1, args.threads):
            running.append(start(*waiting.pop(0), args))
        time.sleep(1)
        for job in list(running):
            if job[1].poll() is not None or time.time() > job[3] + args.timeout:
                running.remove(job)
                results[job[0]] = finish(job, args.timeout)

    # CONSTRAINTS
    for name in ("rcs_sdc", "rcs_shift_sdc"):
        if results.get(name) is not None:
            judge_session(name, results[name])
            print("%s: %s clocks" % (name, results[name].get("clocks", [["none"]])[0][0]))

    # MODEL AGAINST DATABASE
    rows = []
    crpr_rows = []
    for corner, _ in CORNERS:
        for slew, load in points:
            suffix = "%s_%gps_%gff" % (corner, slew, load)
            model = judge_session("model_" + suffix, results["model_" + suffix]) \
                if results.get("model_" + suffix) is not None else {}
            database = judge_session("database_" + suffix, results["database_" + suffix]) \
                if results.get("database_" + suffix) is not None else {}
            for arc in ARCS:
                label = arc_label(*arc)
                figures = [model.get(arc), database.get(arc)]
                where = [label, corner, "%g" % slew, "%g" % load]
                if None in figures:
                    fail("%s, %g ps, %g fF: no %s figure for %s"
                         % (corner, slew, load, "model" if figures[0] is None else "database", label))
                    rows.append(where + ["%.1f" % value if value is not None else "none" for value in figures]
                                + ["none"])
                    continue
                difference = figures[0] - figures[1]
                rows.append(where + ["%.1f" % figures[0], "%.1f" % figures[1], "%+.1f" % difference])
                if abs(difference) > args.tolerance:
                    fail("%s, %s at %g ps and %g fF: model %.1f ps, database %.1f ps, %+.1f ps apart"
                         % (corner, label, slew, load, figures[0], figures[1], difference))
            # The egress slack of the database with CRPR, which no model
            # carries: reported beside the judged figure, not judged.
            for kind in ("egress_setup", "egress_hold"):
                judged, credited = database.get(("egress", "tx_clk", kind)), database.get(("crpr", kind))
                if credited is None:
                    fail("%s, %g ps, %g fF: no database figure with CRPR for %s" % (corner, slew, load, kind))
                    continue
                crpr_rows.append(["egress %s slack" % kind.split("_")[1], corner, "%g" % slew, "%g" % load,
                                  "%.1f" % model.get(("egress", "tx_clk", kind), float("nan")),
                                  "%.1f" % credited, "%.1f" % (credited - judged if judged is not None else 0.0)])
    headers = ["arc", "corner", "slew (ps)", "load (fF)", "model (ps)", "database (ps)", "difference (ps)"]
    print(table(headers, rows))
    crpr_headers = ["figure", "corner", "slew (ps)", "load (fF)", "model (ps)", "database with CRPR (ps)",
                    "CRPR credit (ps)"]
    print(table(crpr_headers, crpr_rows))

    summary = os.path.join(args.out, "readback.rst")
    title = "Hand-off views read back"
    with open(summary, "w") as document:
        document.write("%s\n%s\n\n" % (title, "=" * len(title)))
        document.write("Written by scripts/check_views.py from %s. Each model is timed on a wrapper instance "
                       "and the database as rcs.v with rcs.spef and rcs_model.sdc at the same corner, both with "
                       "one slew on every input (%s ps) and one load on every output (%s fF), no derate and no "
                       "uncertainty. A clock-to-output figure is the latest arrival at the pin after the clock "
                       "edge at the block's pin (an earliest figure the earliest), a setup figure the clock period "
                       "less the worst setup slack from the pin at zero input delay, and a hold figure the worst "
                       "hold slack from the pin at zero input delay with its sign turned. A difference over %g ps "
                       "fails.\n\n"
                       % (args.views, " and ".join("%g" % slew for slew in args.slews),
                          " and ".join("%g" % load for load in args.loads), args.tolerance))
        document.write(table(headers, rows) + "\n\n")
        document.write("The egress figures above are the database's without clock reconvergence pessimism "
                       "removal (CRPR), which a model cannot carry. The database's egress slack with CRPR, not "
                       "judged, and the credit that the models lose:\n\n")
        document.write(table(crpr_headers, crpr_rows) + "\n\n")
        document.write("%s with %d problems.\n" % ("Failed" if failures else "Passed", len(failures)))
    print("summary %s" % summary)
    return verdict("%d views read back from %s%s, %d arcs at 3 corners, %d slews and %d loads"
                   % (len(needed), args.views, " without rcs.gds" if args.no_gds else "", len(ARCS),
                      len(args.slews), len(args.loads)))


if __name__ == "__main__":
    sys.exit(main())
