#!/usr/bin/env python3
import re
import sys

# Moves the M1 shapes of one pin of one cell into the cell's obstructions, so
# that the router reaches that pin only on its other layers.


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: pin_access_lef.py INPUT OUTPUT CELL PIN")
    source, target, cell, pin = sys.argv[1:]
    lines = open(source).read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.strip() == "MACRO %s" % cell), None)
    if start is None:
        sys.exit("%s: no MACRO %s" % (source, cell))
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END %s" % cell)
    body = lines[start:end]

    pin_start = next((index for index, line in enumerate(body) if line.strip() == "PIN %s" % pin), None)
    if pin_start is None:
        sys.exit("%s: %s has no PIN %s" % (source, cell, pin))
    pin_end = next(index for index in range(pin_start, len(body)) if body[index].strip() == "END %s" % pin)
    moved = []
    kept = []
    layer = None
    for line in body[pin_start:pin_end]:
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        if layer == "M1" and (match or line.strip().startswith("RECT")):
            if line.strip().startswith("RECT"):
                moved.append(line.strip())
            continue
        if layer == "M1" and not line.strip().startswith(("RECT", "LAYER")):
            layer = None
        kept.append(line)
    if not moved:
        sys.exit("%s: %s/%s has no M1 shapes" % (source, cell, pin))

    body = body[:pin_start] + kept + body[pin_end:]
    obstruction = next((index for index, line in enumerate(body) if line.strip() == "OBS"), None)
    if obstruction is None:
        sys.exit("%s: %s has no OBS" % (source, cell))
    body[obstruction + 1:obstruction + 1] = ["    LAYER M1 ;"] + ["      " + rect for rect in moved]
    lines[start:end] = body
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print("pin_access_lef: %d M1 shapes of %s/%s moved to its obstructions" % (len(moved), cell, pin))


if __name__ == "__main__":
    main()
