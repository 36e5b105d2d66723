#!/usr/bin/env python3
"""Draw the part of a routed DEF that an ECO changed as a PNG: the cells
around the change in grey, the registers that it changes in blue, its
spare cells in red (unused spares in black), and the wires of every net
that joins those spares. Given an ECO map (@MAP) in place of the new nets'
prefix, the cells whose pins the map moves are drawn in red, and the wires
of the nets that those pins are on now.

usage: eco_picture.py DEF PNG NET_PREFIX|@MAP REGISTER_PATTERN X0 Y0 X1 Y1 [SCALE_PX_PER_UM]
"""

import os
import re
import sys

import numpy as np

from layout_picture import lef_sizes, painter, write_png

CELL = (205, 205, 205)
REGISTER = (31, 119, 180)
USED = (214, 39, 40)
SPARE = (0, 0, 0)
WIRE = (255, 127, 14)


def main():
    def_path, png_path, prefix, pattern = sys.argv[1:5]
    window = [float(value) for value in sys.argv[5:9]]
    scale = float(sys.argv[9]) if len(sys.argv) > 9 else 20.0
    kit = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
    sizes = lef_sizes([os.path.join(kit, name) for name in os.listdir(kit) if name.endswith(".lef")])

    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    width_px = int((window[2] - window[0]) * scale)
    height_px = int((window[3] - window[1]) * scale)
    image = np.full((height_px, width_px, 3), 255, dtype=np.uint8)

    paint = painter(image, window[0], window[1], scale)

    # spares joined to a net of the change, then the wires of every net on
    # those spares but the ties; or the cells whose pins a map moves, and
    # the nets on those pins
    nets = re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1], re.M | re.S)
    used = set()
    moved = set()
    if prefix.startswith("@"):
        for line in open(prefix[1:]):
            words = line.split()
            if words and words[0] == "pin":
                cell, pin = words[1].rsplit("/", 1)
                used.add(cell)
                moved.add((cell, pin))
    else:
        for name, body in nets:
            if name.startswith(prefix):
                used.update(re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", body))
    wires = []
    for name, body in nets:
        if moved:
            pins = {(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)}
            if not moved & pins:
                continue
        elif re.match(r"spare_\d+_\d+_lo_", name) or not used & set(re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", body)):
            continue
        for segment in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)", body):
            layer, x0, y0, x1, y1 = segment
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            wires.append([int(value) / units for value in (x0, y0, x1, y1)])
    if not used or not wires:
        sys.exit("eco_picture: no changed cell or wire for %s" % prefix)

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        w, h = sizes.get(master, (0.0, 0.0))
        plain = name.replace("\\", "")
        if plain in used:
            colour = USED
        elif plain.startswith("spare_"):
            colour = SPARE
        elif re.search(pattern, plain):
            colour = REGISTER
        else:
            colour = CELL
        paint(int(x) / units, int(y) / units, w, h, colour)

    # wires 0.1 um wide, drawn over the cells
    for x0, y0, x1, y1 in wires:
        paint(min(x0, x1) - 0.05, min(y0, y1) - 0.05, abs(x1 - x0) + 0.1, abs(y1 - y0) + 0.1, WIRE)

    write_png(png_path, image)
    print("eco_picture: %d changed cells and %d wire segments drawn" % (len(used), len(wires)))


if __name__ == "__main__":
    main()
