#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

UNITS = [
    ("u_ingress_a", "#1f77b4"),
    ("u_ingress_b", "#17becf"),
    ("u_merge", "#9467bd"),
    ("u_dispatch", "#e377c2"),
    ("g_lane", "#ff7f0e"),
    ("u_window", "#d62728"),
    ("u_table", "#8c564b"),
    ("u_rob", "#2ca02c"),
    ("u_egress", "#bcbd22"),
    ("u_reject", "#000075"),
    ("u_ahb", "#469990"),
    ("u_core_rst_sync", "#800000"),
]
SPARE_COLOURS = ["#911eb4", "#ffe119", "#42d4f4", "#fabed4", "#dcbeff", "#9a6324"]
CLOCK_TREE = ("clock tree", "#404040")
UNASSIGNED = ("unassigned", "#c8c8c8")

INTERFACES = [
    ("clocks and resets", "#000000", re.compile(r"^(core_clk|core_rst_n|rxa_clk|rxa_rst_n|rxb_clk|rxb_rst_n|hclk|hresetn|tx_clk)$")),
    ("rx lane A", "#1f77b4", re.compile(r"^rxa_")),
    ("rx lane B", "#17becf", re.compile(r"^rxb_")),
    ("egress tx_*", "#bcbd22", re.compile(r"^tx_")),
    ("reject rej_*", "#000075", re.compile(r"^rej_")),
    ("AHB h*", "#469990", re.compile(r"^h")),
    ("scan", "#f032e6", re.compile(r"^scan_")),
]
OTHER_PORT = ("other ports", "#9a6324")

MACRO_FILLS = ["#a0a0a0", "#d0d0d0", "#e8e8e8"]
OUTLINE = "#000000"
TEXT = "#000000"

FANOUT_LIMIT = 32           # wider nets are resets, enables and scan_en, so they say nothing of a cell's unit
PORT_MARK = 3.0             # um outside the die edge
CLOCK_MARK = 6.0
LABEL_WIDTH = 12.0          # um along a north or south edge
LABEL_HEIGHT = 4.0          # um along a west or east edge
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def first_level(name):
    clean = name.replace("\\", "")
    parts = re.split(r"[./]", clean, maxsplit=1)
    if len(parts) < 2:
        return None
    return re.sub(r"\[\d+\]$", "", parts[0])


# EXTRACTION
# The odb module exists only inside OpenROAD, so main runs this file again
# under openroad -python and reads back what it writes.

def extract(database, output):
    import odb

    db = odb.dbDatabase.create()
    try:
        db = odb.read_db(db, database)
    except Exception as error:
        raise SystemExit("floorplan_picture: cannot read %s: %s" % (database, error))
    chip = db.getChip() if db else None
    block = chip.getBlock() if chip else None
    if block is None:
        raise SystemExit("floorplan_picture: %s holds no block" % database)
    dbu = block.getDbUnitsPerMicron()

    def microns(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    # instances
    macros, cells, labels, index = [], [], [], {}
    clock_tree = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            if not inst.isPlaced():
                raise SystemExit("floorplan_picture: macro %s is not placed" % inst.getName())
            macros.append({"name": inst.getName(), "master": master.getName(), "orient": inst.getOrient(),
                           "box": microns(inst.getBBox()), "unit": first_level(inst.getName())})
            index[inst.getId()] = ("macro", first_level(inst.getName()))
            continue
        if master.getType() in PHYSICAL_TYPES or not inst.isPlaced():
            continue
        nets = [term.getNet() for term in inst.getITerms() if term.getNet() is not None and not term.getNet().isSpecial()]
        if nets and all(net.getSigType() == "CLOCK" for net in nets):
            label = CLOCK_TREE[0]
            clock_tree += 1
        else:
            label = first_level(inst.getName())
        index[inst.getId()] = ("cell", len(cells))
        cells.append(microns(inst.getBBox()))
        labels.append(label)
    if not macros:
        raise SystemExit("floorplan_picture: %s holds no macros" % database)
    if not cells:
        raise SystemExit("floorplan_picture: %s holds no placed standard cells" % database)
    named = sum(1 for label in labels if label is not None)

    # Cells with generated names (synthesis logic, repair and hold buffers) take
    # the unit that most of their signal-net neighbours belong to, one ring of
    # neighbours per pass, starting from the named cells and the macros.
    neighbours = [[] for _ in cells]
    macro_neighbours = [[] for _ in cells]
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "SIGNAL":
            continue
        terms = net.getITerms()
        if len(terms) > FANOUT_LIMIT:
            continue
        members = [index.get(term.getInst().getId()) for term in terms]
        members = [member for member in members if member is not None]
        cell_members = [member[1] for member in members if member[0] == "cell"]
        macro_units = [member[1] for member in members if member[0] == "macro" and member[1]]
        for cell in cell_members:
            neighbours[cell].extend(other for other in cell_members if other != cell)
            macro_neighbours[cell].extend(macro_units)
    passes = 0
    while True:
        update = {}
        for cell, label in enumerate(labels):
            if label is not None:
                continue
            votes = collections.Counter(labels[other] for other in neighbours[cell]
                                        if labels[other] not in (None, CLOCK_TREE[0]))
            votes.update(macro_neighbours[cell])
            if votes:
                update[cell] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not update:
            break
        for cell, label in update.items():
            labels[cell] = label
        passes += 1

    # ports
    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or (bterm.getNet() and bterm.getNet().isSpecial()):
            continue
        for bpin in bterm.getBPins():
            if bpin.getPlacementStatus() == "NONE":
                continue
            ports.append({"name": bterm.getName(), "box": microns(bpin.getBBox())})

    result = {"block": block.getName(), "database": database, "die": microns(block.getDieArea()),
              "core": microns(block.getCoreArea()), "macros": macros, "cells": cells,
              "labels": [label or UNASSIGNED[0] for label in labels], "ports": ports,
              "named": named, "clock_tree": clock_tree, "passes": passes}
    with open(output, "w") as handle:
        json.dump(result, handle)


# DRAWING

def macro_label(name, unit):
    clean = name.replace("\\", "")
    bank = re.search(r"bank[^0-9]*([0-9]+)", clean)
    if bank:
        return "B" + bank.group(1)
    lane = re.match(r"u_ingress_([a-z])", clean)
    if lane:
        return "RF\n" + lane.group(1).upper()
    half = re.search(r"rob_(hi|lo)", clean)
    if half:
        return "ROB\n" + half.group(1)
    return (unit or clean).replace("u_", "")


def edge_of(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def draw(data, picture, width):
    import klayout.db as kdb
    import klayout.lay as klay

    die = data["die"]
    core = data["core"]
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(data["block"])
    layers = []

    def layer(colour, hollow=False, line=1):
        number = len(layers) + 1
        layers.append((number, colour, hollow, line))
        return layout.layer(number, 0)

    def text(target, string, x, y, halign=0, valign=1):
        label = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
        label.halign = halign
        label.valign = valign
        top.shapes(target).insert(label)

    # cells by unit
    counts = collections.Counter(data["labels"])
    colours = dict(UNITS)
    spare = iter(SPARE_COLOURS)
    units = [unit for unit, _ in UNITS if counts[unit]]
    for unit in sorted(counts):
        if unit not in colours and unit not in (CLOCK_TREE[0], UNASSIGNED[0]):
            colours[unit] = next(spare, UNASSIGNED[1])
            units.append(unit)
    colours.update([CLOCK_TREE, UNASSIGNED])
    for extra in (CLOCK_TREE[0], UNASSIGNED[0]):
        if counts[extra]:
            units.append(extra)
    cell_layers = {unit: layer(colours[unit]) for unit in units}
    for box, unit in zip(data["cells"], data["labels"]):
        top.shapes(cell_layers[unit]).insert(kdb.DBox(*box))

    # macros
    masters = sorted(set(macro["master"] for macro in data["macros"]), key=lambda name: -max(
        (macro["box"][2] - macro["box"][0]) * (macro["box"][3] - macro["box"][1])
        for macro in data["macros"] if macro["master"] == name))
    macro_layers = {master: layer(MACRO_FILLS[min(number, len(MACRO_FILLS) - 1)]) for number, master in enumerate(masters)}
    macro_frame = layer(OUTLINE, hollow=True)
    # Every text origin is drawn as a dot in its layer's colour, and the text
    # itself in the view's text colour, so the text layer is white.
    labels = layer("#ffffff")
    for macro in data["macros"]:
        box = kdb.DBox(*macro["box"])
        top.shapes(macro_layers[macro["master"]]).insert(box)
        top.shapes(macro_frame).insert(box)
        text(labels, macro_label(macro["name"], macro["unit"]), box.center().x, box.center().y, 1, 1)

    # outlines
    outline = layer(OUTLINE, hollow=True, line=2)
    top.shapes(outline).insert(kdb.DBox(*die))
    core_frame = layer("#606060", hollow=True)
    top.shapes(core_frame).insert(kdb.DBox(*core))

    # ports
    interface_layers = {}
    groups = collections.Counter()
    clock_pins = collections.defaultdict(list)
    for port in data["ports"]:
        group = OTHER_PORT
        for name, colour, pattern in INTERFACES:
            if pattern.match(port["name"]):
                group = (name, colour)
                break
        groups[group] += 1
        if group not in interface_layers:
            interface_layers[group] = layer(group[1])
        box = port["box"]
        edge = edge_of(box, die)
        length = CLOCK_MARK if group[0] == INTERFACES[0][0] else PORT_MARK
        half = 0.18
        if edge in ("N", "S"):
            x = (box[0] + box[2]) / 2
            y = die[3] if edge == "N" else die[1] - length
            mark = kdb.DBox(x - half, y, x + half, y + length)
        else:
            y = (box[1] + box[3]) / 2
            x = die[2] if edge == "E" else die[0] - length
            mark = kdb.DBox(x, y - half, x + length, y + half)
        top.shapes(interface_layers[group]).insert(mark)
        if group[0] == INTERFACES[0][0]:
            clock_pins[edge].append((port["name"], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    # Clock and reset names go beyond their marks. Pins closer than a label
    # width share one label, one name a line.
    gap = CLOCK_MARK + 1.0
    for edge, pins in clock_pins.items():
        along = 0 if edge in ("N", "S") else 1
        pins.sort(key=lambda pin: pin[1 + along])
        clusters = []
        for pin in pins:
            if clusters and pin[1 + along] - clusters[-1][-1][1 + along] < (LABEL_WIDTH if along == 0 else LABEL_HEIGHT):
                clusters[-1].append(pin)
            else:
                clusters.append([pin])
        for cluster in clusters:
            names = "\n".join(pin[0] for pin in cluster)
            centre = sum(pin[1 + along] for pin in cluster) / len(cluster)
            if edge == "N":
                text(labels, names, centre, die[3] + gap, 1, 2)
            elif edge == "S":
                text(labels, names, centre, die[1] - gap, 1, 0)
            elif edge == "W":
                text(labels, names, die[0] - gap, centre, 2, 1)
            else:
                text(labels, names, die[2] + gap, centre, 0, 1)

    # title
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    margin_x = 28.0
    text(labels, "%s   %s   die %.2f x %.2f um, core %.2f x %.2f um" % (
        data["block"], os.path.basename(data["database"]), die_width, die_height,
        core[2] - core[0], core[3] - core[1]), die[0] - margin_x + 1.0, die[3] + 17.0, 0, 1)

    # legend
    row = 4.6
    column = 62.0
    swatch = 3.0
    legend_top = die[1] - 24.0
    entries = [("Units (cells)", [(unit, colours[unit], "%s  %d" % (unit if unit != "g_lane" else "g_lane[*]", counts[unit]))
                                 for unit in units])]
    entries.append(("Ports (pins)", [(name, colour, "%s  %d" % (name, groups[(name, colour)]))
                              for name, colour in [entry[:2] for entry in INTERFACES] + [OTHER_PORT]
                              if groups[(name, colour)]]))
    macro_entries = []
    for master in masters:
        instances = [macro for macro in data["macros"] if macro["master"] == master]
        macro_entries.append((master, MACRO_FILLS[min(masters.index(master), len(MACRO_FILLS) - 1)],
                              "%s  %d" % (master, len(instances))))
    entries.append(("Macros (instances)", macro_entries))
    swatches = {}
    swatch_frame = layer(OUTLINE, hollow=True)
    rows_per_column = 7
    x = die[0] - margin_x + 1.0
    lowest = legend_top
    for heading, items in entries:
        text(labels, heading, x, legend_top, 0, 1)
        for number, (key, colour, string) in enumerate(items):
            if number and number % rows_per_column == 0:
                x += column
            y = legend_top - row * (1 + number % rows_per_column)
            if key not in swatches:
                swatches[key] = layer(colour)
            box = kdb.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)
            top.shapes(swatches[key]).insert(box)
            top.shapes(swatch_frame).insert(box)
            text(labels, string, x + swatch + 1.2, y, 0, 1)
            lowest = min(lowest, y)
        x += column
    note = ("%d of %d cells carry a unit in their name. Generated cells take the unit of most of their signal-net "
            "neighbours.\nLong black marks are clocks and resets. Macro labels: B bank, RF ingress register file, "
            "ROB reorder buffer." % (data["named"], len(data["cells"])))
    text(labels, note, die[0] - margin_x + 1.0, lowest - row * 1.6, 0, 1)

    # view
    world = kdb.DBox(die[0] - margin_x, lowest - row * 3.2, max(die[2] + margin_x, x), die[3] + 21.0)
    height = int(round(width * world.height() / world.width()))
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", TEXT)
    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, hollow, line in layers:
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0" % number
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(picture, width, height, 0, 2, 0, world, False)


def main():
    parser = argparse.ArgumentParser(description="Draw the macros, the cells by unit and the ports by interface of a database.")
    parser.add_argument("database")
    parser.add_argument("picture", nargs="?")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--extract", metavar="JSON")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if args.extract:
        extract(args.database, args.extract)
        return
    if not args.picture:
        parser.error("give the picture to write")
    try:
        import klayout.lay  # noqa: F401
    except ImportError:
        raise SystemExit("floorplan_picture: no klayout module in %s, run it with $PYTHON_EXE" % sys.executable)
    database = os.path.abspath(args.database)
    if not os.path.isfile(database):
        raise SystemExit("floorplan_picture: no database %s" % database)

    with tempfile.TemporaryDirectory(prefix="floorplan_picture.") as scratch:
        output = os.path.join(scratch, "floorplan.json")
        command = ["openroad", "-threads", "1", "-python", "-no_splash", "-exit",
                   os.path.abspath(__file__), database, "--extract", output]
        try:
            run = subprocess.run(command, cwd=scratch, capture_output=True, text=True, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise SystemExit("floorplan_picture: openroad failed on %s: %s" % (database, error))
        if run.returncode != 0 or not os.path.isfile(output):
            # A database that OpenROAD cannot parse aborts it with a stack trace, so
            # only the lines above the trace are shown.
            lines = (run.stdout + run.stderr).split("Stack trace")[0].strip().splitlines()[-3:]
            raise SystemExit("floorplan_picture: openroad stopped with code %d on %s\n%s"
                             % (run.returncode, database, "\n".join(lines)))
        with open(output) as handle:
            data = json.load(handle)

    draw(data, args.picture, args.width)
    print("floorplan_picture: %d macros, %d cells (%d named, the rest by %d neighbour passes), %d port pins drawn to %s"
          % (len(data["macros"]), len(data["cells"]), data["named"], data["passes"], len(data["ports"]), args.picture))


if __name__ == "__main__":
    main()
