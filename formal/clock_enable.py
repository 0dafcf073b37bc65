import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# CELLS
cells = []
index = 0
while index < len(lines):
    match = re.match(r"(\s*)cell (\S+) (\S+)$", lines[index])
    if match:
        end = index
        while lines[end].strip() != "end":
            end += 1
        cells.append((index, end, match.group(2), match.group(3)))
        index = end
    index += 1


def ports(start, end):
    found = {}
    for line in lines[start:end]:
        match = re.match(r"\s*connect (\S+) (.+)$", line)
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


gates = {}
for start, end, kind, name in cells:
    if kind == "\\ICGx1_ASAP7_75t_R":
        pins = ports(start, end)
        gates[pins["\\GCLK"]] = (pins["\\CLK"], pins["\\ENA"], pins["\\SE"])
if not gates:
    sys.exit("no clock gate found")

# FLOPS
# The gate's latch holds ENA | SE from the low phase, so a flop on GCLK takes
# D exactly when ENA | SE is 1 before the rising edge of CLK. It becomes a
# $dffe on CLK, and the proof then runs on one global clock.
added = []
declared = []
edits = {}
converted = 0
for number, (gclk, (clk, ena, se)) in enumerate(sorted(gates.items())):
    enable = f"$clock_enable${number}"
    declared.append(f"  wire width 1 {enable}")
    added.append(f"  cell $or $clock_enable_or${number}")
    added.append("    parameter \\A_SIGNED 0")
    added.append("    parameter \\A_WIDTH 1")
    added.append("    parameter \\B_SIGNED 0")
    added.append("    parameter \\B_WIDTH 1")
    added.append("    parameter \\Y_WIDTH 1")
    added.append(f"    connect \\A {ena}")
    added.append(f"    connect \\B {se}")
    added.append(f"    connect \\Y {enable}")
    added.append("  end")
    for start, end, kind, name in cells:
        if kind not in ("$dff", "$dffe"):
            continue
        pins = ports(start, end)
        if pins.get("\\CLK") != gclk:
            continue
        body = lines[start:end + 1]
        body = [re.sub(r"connect \\CLK .*", lambda found: f"connect \\CLK {clk}", line) for line in body]
        if kind == "$dff":
            body[0] = body[0].replace("cell $dff ", "cell $dffe ")
            body.insert(1, "    parameter \\EN_POLARITY 1")
            body.insert(-1, f"    connect \\EN {enable}")
        else:
            sys.exit(f"flop {name} already has an enable")
        edits[start] = (end, body)
        converted += 1

# GATES AND LEFTOVER LOADS
# No other cell may use a gated clock, since it would lose its edges here.
for start, end, kind, name in cells:
    if start in edits or kind == "\\ICGx1_ASAP7_75t_R":
        continue
    for pin, signal in ports(start, end).items():
        if signal in gates:
            sys.exit(f"{kind} {name} pin {pin} is on a gated clock")

output = []
index = 0
removed = 0
gate_starts = {start: end for start, end, kind, name in cells if kind == "\\ICGx1_ASAP7_75t_R"}
first_gate = min(gate_starts)
header = max(number for number in range(first_gate) if lines[number].startswith("module "))
while index < len(lines):
    if index in edits:
        end, body = edits[index]
        output.extend(body)
        index = end + 1
        continue
    if index in gate_starts:
        index = gate_starts[index] + 1
        removed += 1
        continue
    if lines[index] == "end" and index > first_gate and added:
        output.extend(added)
        added = []
    output.append(lines[index])
    if index == header:
        output.extend(declared)
    index += 1

open(target, "w").write("\n".join(output))
print(f"clock_enable: {removed} gates removed, {converted} flops given enables")
