#!/usr/bin/env python3
# LAYOUT PICTURE
# Draws the placed cells of a DEF, with the macros in dark grey. Registers keep
# their unit's name through synthesis and are coloured by unit; logic cells
# carry generated names and stay light grey.
import argparse
import re
import struct
import zlib

import numpy

UNITS = [
    ("u_window", (214, 96, 77)),
    ("g_lane", (67, 147, 195)),
    ("u_table", (146, 197, 222)),
    ("u_ingress", (90, 174, 97)),
    ("u_merge", (166, 217, 106)),
    ("u_dispatch", (253, 174, 97)),
    ("u_rob", (178, 171, 210)),
    ("u_egress", (128, 115, 172)),
    ("u_reject", (244, 165, 130)),
    ("u_ahb", (191, 129, 45)),
]
OTHER = (200, 200, 200)
PHYSICAL = (235, 235, 235)
MACRO = (90, 90, 90)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]), False)
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                width, height, _ = sizes.get(name, (0.0, 0.0, False))
                sizes[name] = (width, height, True)
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    macros = []
    drawn = 0
    for match in pattern.finditer(components):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise SystemExit(f"layout_picture: no LEF size for {master}")
        width, tall, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x0 = int(x) / units
        y0 = int(y) / units
        box = (int(x0 * scale), int((x0 + width) * scale) + 1,
               height - int((y0 + tall) * scale) - 1, height - int(y0 * scale))
        if block:
            macros.append(box)
            continue
        colour = OTHER
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            colour = PHYSICAL
        else:
            for prefix, unit_colour in UNITS:
                if name.replace("\\", "").startswith(prefix):
                    colour = unit_colour
                    break
        image[max(box[2], 0):box[3], box[0]:box[1]] = colour
        drawn += 1
    for x0, x1, y0, y1 in macros:
        image[max(y0, 0):y1, x0:x1] = MACRO
    if drawn == 0:
        raise SystemExit("layout_picture: no placed cells")
    write_png(args.png, image)
    print(f"layout_picture: {drawn} cells and {len(macros)} macros drawn to {args.png}")


if __name__ == "__main__":
    main()
