import re
import sys

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().split("\n")
header = lines.index(f"module \\{top}")
footer = lines.index("end", header)

# FLOPS OF BOTH COPIES
flops = {}
index = header
while index < footer:
    match = re.match(r"\s*cell \$(dff|dffe|sdff|sdffe|sdffce) (\S+)$", lines[index])
    if match:
        end = index
        while lines[end].strip() != "end":
            end += 1
        width = None
        output = None
        for line in lines[index:end]:
            found = re.match(r"\s*parameter \\WIDTH (\d+)$", line)
            if found:
                width = int(found.group(1))
            found = re.match(r"\s*connect \\Q (.+)$", line)
            if found:
                output = found.group(1).strip()
        flops[output] = width
        index = end
    index += 1

# EQUALITY OF EACH PAIR
# Every flop of the original equals its twin in the mutant copy. These checks
# make the comparison of the outputs inductive.
declared = []
added = []
pairs = 0
for gold, width in sorted(flops.items()):
    if "u_gold." not in gold:
        continue
    gate = gold.replace("u_gold.", "u_gate.")
    if flops.get(gate) != width:
        sys.exit(f"no twin for {gold}")
    pairs += 1
    same = f"$flop_pair_same${pairs}"
    declared.append(f"  wire width 1 {same}")
    added += [f"  cell $eq $flop_pair_eq${pairs}",
              "    parameter \\A_SIGNED 0",
              f"    parameter \\A_WIDTH {width}",
              "    parameter \\B_SIGNED 0",
              f"    parameter \\B_WIDTH {width}",
              "    parameter \\Y_WIDTH 1",
              f"    connect \\A {gold}",
              f"    connect \\B {gate}",
              f"    connect \\Y {same}",
              "  end",
              f"  cell $assert $flop_pair_assert${pairs}",
              f"    connect \\A {same}",
              "    connect \\EN 1'1",
              "  end"]
if pairs == 0:
    sys.exit("no flop pairs found")

lines = lines[:header + 1] + declared + lines[header + 1:footer] + added + lines[footer:]
open(target, "w").write("\n".join(lines))
print(f"pair_flops: {pairs} pairs")
