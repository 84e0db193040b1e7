#!/usr/bin/env python3
# Layer density report of the filled GDS
# Run with the Python that has the klayout module ($PYTHON_EXE):
#   density.py GDS REPORT

import sys

import klayout.db as kdb

# GDS layers (drawing, filler) and the kit's density rules in percent:
# 800 um windows (min, max) and the whole chip (min, max)
LAYERS = {
    "Activ": ((1, 0), (1, 22), (25, 65), (35, 55)),
    "GatPoly": ((5, 0), (5, 22), None, (15, None)),
    "Metal1": ((8, 0), (8, 22), (25, 75), (35, 60)),
    "Metal2": ((10, 0), (10, 22), (25, 75), (35, 60)),
    "Metal3": ((30, 0), (30, 22), (25, 75), (35, 60)),
    "Metal4": ((50, 0), (50, 22), (25, 75), (35, 60)),
    "Metal5": ((67, 0), (67, 22), (25, 75), (35, 60)),
    "TopMetal1": ((126, 0), (126, 22), None, (25, 70)),
    "TopMetal2": ((134, 0), (134, 22), None, (25, 70)),
}
WINDOW_UM = 800.0

if len(sys.argv) != 3:
    sys.exit("usage: density.py GDS REPORT")
gds, report = sys.argv[1:]

# Read the layout
print(f"density: reading {gds}")
layout = kdb.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"density: {len(tops)} top cells in {gds}, expected one")
top = tops[0]
box = top.bbox()
if box.empty():
    sys.exit(f"density: {gds} is empty")


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


# Place the windows as the kit's deck does, half a window apart
# Every window lies wholly inside the block, so fill around the block cannot
# raise its figure.
size = round(WINDOW_UM / layout.dbu)
step = size // 2


def origins(start, length):
    offsets = list(range(0, max(length - size, 0) + 1, step))
    if offsets[-1] + size < length:
        offsets.append(length - size)
    return [start + offset for offset in offsets]


windows = [kdb.Box(x, y, x + size, y + size)
           for x in origins(box.left, box.width()) for y in origins(box.bottom, box.height())]

# Measure each layer, drawn and filler shapes together
lines = [f"density of {top.name}, {box.width() * layout.dbu:.2f} x {box.height() * layout.dbu:.2f} um, "
         f"{len(windows)} windows of {WINDOW_UM:.0f} x {WINDOW_UM:.0f} um",
         f"{'layer':<10} {'die':>6} {'lowest':>7} {'highest':>8}  {'window rule':>11}  {'chip rule':>9}"]
for name, (drawn, filler, window_rule, chip_rule) in LAYERS.items():
    region = (shapes(*drawn) + shapes(*filler)).merged()
    die = 100.0 * region.area(box) / box.area()
    shares = [100.0 * region.area(window) / window.area() for window in windows]
    window_text = f"{window_rule[0]}-{window_rule[1]}%" if window_rule else "none"
    chip_text = f"{chip_rule[0]}-{chip_rule[1]}%" if chip_rule[1] else f"min {chip_rule[0]}%"
    lines.append(f"{name:<10} {die:5.1f}% {min(shares):6.1f}% {max(shares):7.1f}%  {window_text:>11}  {chip_text:>9}")

with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
for line in lines:
    print(f"density: {line}")
