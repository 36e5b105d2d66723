#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG, with standard cells coloured by unit
and each spare cell cluster (cells named spare_<column>_<row>_*) drawn in
black inside a red frame.

usage: layout_picture.py DEF PNG [WIDTH_PX]
"""

import os
import re
import struct
import sys
import zlib

import numpy as np

UNITS = [
    ("u_solver/u_shear", (214, 39, 40)),
    ("u_solver", (31, 119, 180)),
    ("u_gatherer", (44, 160, 44)),
    ("u_accumulator", (255, 127, 14)),
    ("u_unpacker", (148, 103, 189)),
    ("u_packer", (140, 86, 75)),
    ("u_ring_node", (227, 119, 194)),
]
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
KEEPOUT = (255, 215, 0)
SPARE = (0, 0, 0)
SPARE_FRAME = (230, 0, 0)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    return sizes


# fills a box given in um, clipped to the image
def painter(image, x_origin, y_origin, scale):
    height_px, width_px, _ = image.shape

    def paint(x, y, w, h, colour):
        left = int((x - x_origin) * scale)
        right = max(left + 1, int((x + w - x_origin) * scale))
        top = height_px - int((y + h - y_origin) * scale)
        bottom = max(top + 1, height_px - int((y - y_origin) * scale))
        image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = colour

    return paint


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    kit = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
    sizes = lef_sizes([os.path.join(kit, name) for name in os.listdir(kit) if name.endswith(".lef")])

    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)", text).groups()]
    scale = width_px / (die[2] - die[0])
    height_px = int(round((die[3] - die[1]) * scale))
    image = np.full((height_px, width_px, 3), 255, dtype=np.uint8)

    paint = painter(image, die[0], die[1], scale)

    # keep-out, as the routing blockage on M1
    for x0, y0, x1, y1 in re.findall(r"-\s+LAYER\s+M1\s+RECT\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)", text):
        x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
        paint(x0, y0, x1 - x0, y1 - y0, KEEPOUT)

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    macros = []
    clusters = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        w, h = sizes.get(master, (0.0, 0.0))
        if master.startswith("fake"):
            macros.append((float(x) / units, float(y) / units, w, h))
            continue
        cluster = re.match(r"spare_\d+_\d+_", name)
        if cluster:
            box = clusters.setdefault(cluster[0], [float("inf"), float("inf"), 0.0, 0.0])
            x0, y0 = float(x) / units, float(y) / units
            box[:] = [min(box[0], x0), min(box[1], y0), max(box[2], x0 + w), max(box[3], y0 + h)]
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
            continue
        name = name.replace("\\", "")
        colour = next((rgb for prefix, rgb in UNITS if name.startswith(prefix)), OTHER)
        paint(float(x) / units, float(y) / units, w, h, colour)
    for x, y, w, h in macros:
        paint(x, y, w, h, MACRO)

    # spare clusters: the cells' box in black, framed 1.5 um out, 2 px wide
    line = 2.0 / scale
    for x0, y0, x1, y1 in clusters.values():
        paint(x0, y0, x1 - x0, y1 - y0, SPARE)
        fx0, fy0, fx1, fy1 = x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5
        paint(fx0, fy0, fx1 - fx0, line, SPARE_FRAME)
        paint(fx0, fy1 - line, fx1 - fx0, line, SPARE_FRAME)
        paint(fx0, fy0, line, fy1 - fy0, SPARE_FRAME)
        paint(fx1 - line, fy0, line, fy1 - fy0, SPARE_FRAME)

    write_png(png_path, image)


if __name__ == "__main__":
    main()
