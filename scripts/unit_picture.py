#!/usr/bin/env python3
"""Placed layout picture with the units in colours"""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

# unit colours, by the start of a register's name
UNITS = [
    ("encoders", re.compile(r"g_codec\[\d\]\.u_enc"), (230, 140, 20)),
    ("decoders", re.compile(r"g_codec\[\d\]\.u_dec"), (40, 160, 60)),
    ("line store", re.compile(r"u_store\."), (40, 90, 220)),
    ("DRAM path", re.compile(r"u_dram\."), (150, 60, 190)),
    ("ring and configuration", re.compile(r"u_(config|ring|resets|ring_reset)\."), (210, 40, 40)),
]
OTHER = (200, 200, 200)
MACRO = (90, 90, 90)
ADDED = (0, 0, 0)
SKIP = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    pending = ""
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = component.match(pending)
                    pending = ""
                    if match:
                        name, master, x, y, orient = match.groups()
                        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if die is None:
        sys.exit("unit picture: no DIEAREA in " + path)
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--out", required=True)
    parser.add_argument("--start", help="an earlier DEF of the same design: cells it does not hold "
                        "are drawn in black above the rest, as an ECO's added cells")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.design)
    start_names = None
    if args.start:
        start_die, start_cells = read_def(args.start)
        if start_die != die:
            sys.exit(f"unit picture: {args.start} has die {start_die}, {args.design} has {die}")
        start_names = {cell[0] for cell in start_cells}
        if not start_names:
            sys.exit(f"unit picture: no cells read from {args.start}")
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.full((height, args.width, 3), 255, dtype=np.uint8)

    def box(x0, y0, x1, y1, colour):
        # the picture's rows run from the north down
        c0 = max(0, int((x0 - die[0]) * scale))
        c1 = min(args.width, max(c0 + 1, int((x1 - die[0]) * scale)))
        r0 = max(0, height - max(int((y1 - die[1]) * scale), 1))
        r1 = min(height, max(r0 + 1, height - int((y0 - die[1]) * scale)))
        image[r0:r1, c0:c1] = colour

    # draw the grey cells first, the unit registers above them, macros last
    counts = {name: 0 for name, _, _ in UNITS}
    counts["other"] = 0
    layers = {"other": [], "units": [], "macros": [], "added": []}
    missing = set()
    for name, master, x, y, orient in cells:
        if SKIP.match(master) or SKIP.match(name):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if master.startswith("fake"):
            layers["macros"].append((x, y, x + width, y + tall))
            continue
        if start_names is not None and name not in start_names:
            layers["added"].append((x, y, x + width, y + tall, ADDED))
        colour = None
        for unit, pattern, unit_colour in UNITS:
            if pattern.match(name):
                colour = unit_colour
                counts[unit] += 1
                break
        if colour is None:
            counts["other"] += 1
            layers["other"].append((x, y, x + width, y + tall, OTHER))
        else:
            layers["units"].append((x, y, x + width, y + tall, colour))
    if missing:
        sys.exit("unit picture: no LEF size for " + ", ".join(sorted(missing)))
    for x0, y0, x1, y1, colour in layers["other"] + layers["units"] + layers["added"]:
        box(x0, y0, x1, y1, colour)
    for x0, y0, x1, y1 in layers["macros"]:
        box(x0, y0, x1, y1, MACRO)
        inset = 1.0 / scale
        box(x0 + inset, y0 + inset, x1 - inset, y1 - inset, (150, 150, 150))

    # outline the die
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(args.out, image)
    print(f"unit picture: {len(layers['macros'])} macros, "
          + ", ".join(f"{name} {count}" for name, count in counts.items()) + " cells"
          + (f", {len(layers['added'])} added since {args.start}" if start_names is not None else "")
          + f", wrote {args.out}")


if __name__ == "__main__":
    main()
