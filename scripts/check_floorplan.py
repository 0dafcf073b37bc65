#!/usr/bin/env python3
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

try:
    import odb
except ImportError:
    # The odb module lives inside OpenROAD, so run again under its interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

# TARGETS
UTILIZATION = 54.0          # percent of the core, synthesized cells and macros
ASPECT = 1.5                # core width over height
MINIMUM_GAP = 14.0          # between macros and from the core edge, unless flush
HALO_X = 1.08               # row cut at the side of a macro
HALO_Y = 0.54               # row cut above and below a macro
KEEPOUT_WIDTH = 3.0         # hold-buffer strip beyond the halo at each pin edge
KEEPOUT_FILL = 0.25         # largest share of a strip that placed cells may fill
SIGNAL_LAYERS = ("M2", "M7")
BANK_ORIENTATIONS = ["MY", "R0", "MY", "R0"]
SITE = 0.054
ROW = 0.27
M4_PITCH = 0.048
SCAN_CLOCKS = ["core_clk"] * 8 + ["rxa_clk", "rxb_clk", "hclk"]
CHAIN_SPREAD = 4            # flops between the longest and shortest core_clk chain
FIRST_STAGE = re.compile(r"(^|[./])u_[A-Za-z0-9_]*sync[./](meta([^A-Za-z0-9_]|$)|stage\[0\])")
REPEATER = re.compile(r"^(BUF|HB[0-9]|INV|CKINV)")

failures = {}


def fail(message, kind=None):
    # Repeats of one kind of miss print five times and are then only counted.
    kind = kind or message
    failures[kind] = failures.get(kind, 0) + 1
    if failures[kind] <= 5:
        print("FAIL " + message)


def microns(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-3


def flow_setting(name):
    with open(os.path.join(ROOT, "flow", "config.mk")) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+%s\s*[:?]?=\s*(\S+)" % name, line)
            if match:
                return match.group(1)
    return None


def master_area(block, dbu):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


def gap(first, second, axis):
    low, high = (0, 2) if axis == "x" else (1, 3)
    return max(second[low] - first[high], first[low] - second[high])


def overlap(first, second, axis):
    low, high = (1, 3) if axis == "x" else (0, 2)
    return min(first[high], second[high]) - max(first[low], second[low]) > 0


def check_spacing(name, distance, flush):
    if flush <= distance < MINIMUM_GAP - 1e-6:
        fail("%s: %.2f um, neither flush nor %.0f um" % (name, distance, MINIMUM_GAP))


def scan_loads(net):
    # Scan inputs and scan outputs that a net reaches through buffers and inverters.
    flops, ports, pending, seen = [], [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif REPEATER.match(master):
                pending += [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
    return flops, ports


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith("ICG") and drivers[0].getMTerm().getName() == "GCLK":
            net = driver.findITerm("CLK").getNet()
        elif REPEATER.match(master):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


def main():
    placed = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        ROOT, "build", "flow", "results", "asap7", "rcs", "base", "3_place.odb")
    if not os.path.exists(placed):
        fail("no database at %s" % placed)
        return 1
    block = odb.read_db(odb.dbDatabase.create(), placed).getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = microns(block.getDieArea(), dbu)
    core = microns(block.getCoreArea(), dbu)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # OUTLINE
    synthesized = os.path.join(os.path.dirname(placed), "1_synth.odb")
    if not os.path.exists(synthesized):
        fail("no synthesized database beside %s" % placed)
    else:
        cells, macros = master_area(odb.read_db(odb.dbDatabase.create(), synthesized).getChip().getBlock(), dbu)
        utilization = 100.0 * (cells + macros) / (core_width * core_height)
        print("core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.1f%%"
              % (core_width, core_height, die[2] - die[0], die[3] - die[1], utilization))
        if abs(utilization - UTILIZATION) > 1.0:
            fail("starting utilization %.1f%%, target %.0f%%" % (utilization, UTILIZATION))
    if abs(core_width / core_height - ASPECT) > 0.005:
        fail("core aspect %.3f, target %.1f" % (core_width / core_height, ASPECT))
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    if max(margins) > 5.0 or max(margins) - min(margins) > 0.01:
        fail("die margins %s um" % margins)

    # MACROS
    banks = {}
    files = {}
    boxes = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        box = microns(inst.getBBox(), dbu)
        boxes[name] = box
        if inst.getOrient() not in ("R0", "MY"):
            fail("%s turned %s, planned R0 or MY" % (name, inst.getOrient()))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail("%s is %s, not fixed" % (name, inst.getPlacementStatus()))
        if not (on_grid(box[0] - core[0], SITE) and on_grid(box[1] - core[1], ROW) and on_grid(box[1], M4_PITCH)):
            fail("%s at %.3f %.3f is off the site, row or M4 grid" % (name, box[0], box[1]))
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail("%s lies outside the core" % name)
        bank = re.search(r"bank[^0-9]*([0-9]+)", name)
        if master == "fakeram_256x128" and bank:
            banks[int(bank.group(1))] = inst
        elif master == "fakeregfile_128x64":
            for unit in ("ingress_a", "ingress_b", "rob_lo", "rob_hi"):
                if unit in name:
                    files[unit] = inst
    if sorted(banks) != [0, 1, 2, 3] or len(files) != 4 or len(boxes) != 8:
        fail("expected four banks and four register files, found %s" % sorted(boxes))
        return 1

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            for axis, flush in (("x", 2 * HALO_X), ("y", 2 * HALO_Y)):
                if overlap(boxes[first], boxes[second], axis):
                    distance = gap(boxes[first], boxes[second], axis)
                    if distance < 0:
                        fail("%s overlaps %s" % (first, second))
                    check_spacing("%s to %s" % (first, second), distance, flush)
        box = boxes[first]
        for side, distance, flush in (("west", box[0] - core[0], 2 * HALO_X), ("east", core[2] - box[2], 2 * HALO_X),
                                      ("south", box[1] - core[1], 2 * HALO_Y), ("north", core[3] - box[3], 2 * HALO_Y)):
            check_spacing("%s to the %s edge" % (first, side), distance, flush)

    # PLAN
    bank_boxes = [microns(banks[index].getBBox(), dbu) for index in range(4)]
    for index in range(4):
        if banks[index].getOrient() != BANK_ORIENTATIONS[index]:
            fail("bank %d is %s, planned %s" % (index, banks[index].getOrient(), BANK_ORIENTATIONS[index]))
        if core[3] - bank_boxes[index][3] >= 2 * HALO_Y:
            fail("bank %d is not flush against the north edge" % index)
        if index and bank_boxes[index][0] < bank_boxes[index - 1][2]:
            fail("bank %d is not east of bank %d" % (index, index - 1))
    ingress_a = microns(files["ingress_a"].getBBox(), dbu)
    ingress_b = microns(files["ingress_b"].getBBox(), dbu)
    rob = [microns(files[unit].getBBox(), dbu) for unit in ("rob_lo", "rob_hi")]
    if max(ingress_a[2], ingress_b[2]) > bank_boxes[0][0] + 0.1 or ingress_a[1] < ingress_b[3]:
        fail("ingress register files are not west of the banks with lane A north of lane B")
    if min(box[0] for box in rob) < bank_boxes[3][2] or max(core[2] - box[2] for box in rob) > 20.0:
        fail("reorder buffer register files are not near the east edge")

    # KEEP-OUTS
    strips = []
    for inst in list(banks.values()) + list(files.values()):
        box = microns(inst.getBBox(), dbu)
        if inst.getOrient() == "MY":
            strips.append((inst.getName(), [box[2] + HALO_X, box[1], box[2] + HALO_X + KEEPOUT_WIDTH, box[3]]))
        else:
            strips.append((inst.getName(), [box[0] - HALO_X - KEEPOUT_WIDTH, box[1], box[0] - HALO_X, box[3]]))
    filled = dict((name, 0.0) for name, _ in strips)
    scan_enable = set()
    pending = [block.findBTerm("scan_en").getNet()]
    while pending:
        net = pending.pop()
        if net is None or net in scan_enable:
            continue
        scan_enable.add(net)
        for iterm in net.getITerms():
            buffer = iterm.getInst()
            if iterm.isInputSignal() and buffer.getMaster().getName().startswith("BUF"):
                pending += [term.getNet() for term in buffer.getITerms() if term.isOutputSignal()]
    scan_flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("TAPCELL"):
            continue
        box = microns(inst.getBBox(), dbu)
        for name, strip in strips:
            width = min(box[2], strip[2]) - max(box[0], strip[0])
            height = min(box[3], strip[3]) - max(box[1], strip[1])
            if width > 0 and height > 0:
                filled[name] += width * height
        for name, macro in boxes.items():
            if (box[0] < macro[2] + HALO_X - 1e-3 and box[2] > macro[0] - HALO_X + 1e-3
                    and box[1] < macro[3] + HALO_Y - 1e-3 and box[3] > macro[1] - HALO_Y + 1e-3):
                fail("%s stands inside the halo of %s" % (inst.getName(), name), "halo")

        # SCAN
        if master.getName().startswith("DFF"):
            fail("%s is a %s, not a scan flop" % (inst.getName(), master.getName()), "plain flop")
        if master.getName().startswith("SDFH"):
            scan_flops += 1
            if inst.findITerm("SE").getNet() not in scan_enable:
                fail("%s has SE off scan_en" % inst.getName(), "scan enable")
            if inst.findITerm("SI").getNet() is None:
                fail("%s has SI open" % inst.getName(), "scan input")
    shares = dict((name, filled[name] / ((strip[2] - strip[0]) * (strip[3] - strip[1]))) for name, strip in strips)
    print("pin-edge strips at most %.0f%% filled" % (100 * max(shares.values())))
    for name, share in shares.items():
        if share > KEEPOUT_FILL:
            fail("pin-edge strip of %s is %.0f%% filled" % (name, 100 * share))
    print("%d scan flops" % scan_flops)
    if scan_flops == 0:
        fail("no scan flops")

    # SCAN CHAINS
    # Each chain is traced from scan_in through SI and QN, across any buffers
    # that placement added, and must end on its own scan_out.
    chained = set()
    lengths = []
    for chain, clock in enumerate(SCAN_CLOCKS):
        start = block.findBTerm("scan_in[%d]" % chain)
        if start is None or start.getNet() is None or block.findBTerm("scan_out[%d]" % chain) is None:
            fail("chain %d has no scan_in or scan_out port" % chain)
            continue
        net = start.getNet()
        flops = []
        while True:
            loads, ports = scan_loads(net)
            if ports and not loads:
                if ports != ["scan_out[%d]" % chain]:
                    fail("chain %d ends on %s" % (chain, " ".join(ports)))
                break
            if not loads:
                fail("chain %d stops after %d flops" % (chain, len(flops)))
                break
            if len(loads) + len(ports) > 1:
                fail("chain %d forks after %d flops into %s" % (chain, len(flops), " ".join(
                    ports + [flop.getName() for flop in loads])))
                break
            flop = loads[0]
            if flop.getName() in chained:
                fail("chain %d meets %s a second time" % (chain, flop.getName()))
                break
            chained.add(flop.getName())
            flops.append(flop)
            net = flop.findITerm("QN").getNet()
        lengths.append(len(flops))
        if not flops:
            fail("chain %d holds no flops" % chain)
            continue
        for flop in flops:
            source = clock_port(flop)
            if source != clock:
                fail("chain %d (%s) holds %s on %s" % (chain, clock, flop.getName(), source), "chain clock")
        if FIRST_STAGE.search(flops[-1].getName().replace("\\", "")):
            fail("chain %d ends on the synchronizer first stage %s" % (chain, flops[-1].getName()))
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in chained:
            fail("%s is in no scan chain" % inst.getName(), "unchained flop")
    print("scan chains of %s flops" % " ".join(str(length) for length in lengths))
    core_lengths = lengths[:SCAN_CLOCKS.count("core_clk")]
    if len(lengths) == len(SCAN_CLOCKS) and max(core_lengths) - min(core_lengths) > CHAIN_SPREAD:
        fail("core_clk chains range from %d to %d flops" % (min(core_lengths), max(core_lengths)))

    # PINS
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            fail("port %s is not placed" % name)
            continue
        shape = pins[0].getBoxes()[0]
        box = microns(shape, dbu)
        layer = shape.getTechLayer().getName()
        edge = min((box[0] - die[0], "west"), (die[2] - box[2], "east"), (box[1] - die[1], "south"), (die[3] - box[3], "north"))[1]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        sides[name] = (edge, centre)
        if layer != ("M4" if edge in ("west", "east") else "M5"):
            fail("port %s is on %s" % (name, layer))
    plan = [(r"^rxa_", "west", lambda c: c[1] > middle_y), (r"^rxb_", "west", lambda c: c[1] < middle_y),
            (r"^tx_", "east", lambda c: abs(c[1] - middle_y) < 0.2 * (die[3] - die[1])),
            (r"^core_", "south", lambda c: abs(c[0] - middle_x) < 2.0),
            (r"^(rej|scan)_", "south", lambda c: True), (r"^h", "north", lambda c: True)]
    for name, (edge, centre) in sorted(sides.items()):
        for pattern, planned, where in plan:
            if re.match(pattern, name):
                if edge != planned or not where(centre):
                    fail("port %s is on the %s edge at %.1f %.1f, planned %s" % (name, edge, centre[0], centre[1], planned))
                break
        else:
            fail("port %s belongs to no interface" % name)
    for clock, prefix, axis in (("rxa_clk", "rxa_", 1), ("rxb_clk", "rxb_", 1), ("tx_clk", "tx_", 1)):
        others = sorted(sides[name][1][axis] for name in sides
                        if name.startswith(prefix) and name != clock and not name.endswith("rst_n"))
        if clock not in sides or not others:
            continue
        below = sum(1 for position in others if position < sides[clock][1][axis])
        if abs(below - len(others) / 2.0) > 1:
            fail("%s is not in the middle of its interface (%d of %d pins below it)" % (clock, below, len(others)))

    # ROUTING LAYERS
    for setting, planned in (("MIN_ROUTING_LAYER", SIGNAL_LAYERS[0]), ("MAX_ROUTING_LAYER", SIGNAL_LAYERS[1])):
        if flow_setting(setting) != planned:
            fail("%s is %s, planned %s" % (setting, flow_setting(setting), planned))

    for kind, count in failures.items():
        if count > 5:
            print("FAIL %d more of the kind '%s'" % (count - 5, kind))
    print("FLOORPLAN %s: %d failures" % ("FAIL" if failures else "PASS", sum(failures.values())))
    return 1 if failures else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    # os._exit, because OpenROAD's interpreter prints a traceback for SystemExit.
    os._exit(code)
