#!/usr/bin/env python3
# Layout checks of the hand-off GDS
# Run with the Python that has the klayout module ($PYTHON_EXE).

import os
import re
import sys

import klayout.db as kdb

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DESIGN = os.environ.get("MHD_DESIGN", "mhd")
BUILD_DIR = os.path.join(ROOT, "build") if DESIGN == "mhd" else os.path.join(ROOT, "build", DESIGN)
VIEWS = sys.argv[1] if len(sys.argv) > 1 else os.path.join(BUILD_DIR, "views")

# GDS layers of the kit (layer, datatype)
TOPMETAL1 = 126
TOPMETAL2 = 134
TOPVIA2 = 133
DRAWING, PIN, LABEL = 0, 2, 25

failures = 0


def fail(message):
    global failures
    print(f"FAIL: {message}")
    failures += 1


def passed(message):
    print(f"PASS: {message}")


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


def supply_rects(lef_path):
    """Supply pin rectangles of the abstract, in database units."""
    with open(lef_path) as stream:
        text = stream.read()
    found = {}
    for net in ("VDD", "VSS"):
        match = re.search(rf"\n  PIN {net}\n(.*?)\n  END {net}\n", text, re.S)
        if not match:
            fail(f"no pin {net} in {lef_path}")
            continue
        body = match.group(1)
        if set(re.findall(r"LAYER (\S+) ;", body)) != {"TopMetal1"}:
            fail(f"abstract pin {net} is not on TopMetal1 alone")
        found[net] = [
            kdb.Box(*(round(float(value) * 1000) for value in rect.split()))
            for rect in re.findall(r"RECT\s+([-\d. ]+?)\s*;", body)
        ]
    return found


for name in (f"{DESIGN}.gds", f"{DESIGN}.lef"):
    if not os.path.isfile(os.path.join(VIEWS, name)):
        print(f"FAIL: {os.path.join(VIEWS, name)} is missing")
        sys.exit(1)

# Read the layout
gds = os.path.join(VIEWS, f"{DESIGN}.gds")
print(f"check_gds: reading {gds}")
layout = kdb.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != DESIGN:
    print(f"FAIL: top cells {[cell.name for cell in tops]}, expected {DESIGN} alone")
    sys.exit(1)
top = tops[0]
if layout.dbu != 0.001:
    fail(f"database unit {layout.dbu} um, expected 0.001")
box = top.bbox()
print(f"check_gds: top cell {DESIGN}, {box.width() / 1000:.2f} x {box.height() / 1000:.2f} um")

# Check that nothing lies on TopMetal2 or its vias
count = 0
for info in layout.layer_infos():
    if info.layer in (TOPMETAL2, TOPVIA2):
        count += region(layout, top, info.layer, info.datatype).count()
if count:
    fail(f"{count} shapes on TopMetal2 or TopVia2")
else:
    passed("no shape on TopMetal2 or TopVia2")

# Check the supply pins on TopMetal1
# Each strap of the abstract must be a TopMetal1 pin shape of the layout,
# over drawn TopMetal1, with its net's label.
pins = region(layout, top, TOPMETAL1, PIN)
metal = region(layout, top, TOPMETAL1, DRAWING)
labels = {}
index = layout.find_layer(TOPMETAL1, LABEL)
if index is not None:
    for shape in top.begin_shapes_rec(index).each():
        if shape.shape().is_text():
            text = shape.shape().text.transformed(shape.trans())
            labels.setdefault(text.string, []).append(text.position())
for net, rects in supply_rects(os.path.join(VIEWS, f"{DESIGN}.lef")).items():
    missing = 0
    for rect in rects:
        strap = kdb.Region(rect)
        if not (strap - pins).is_empty() or not (strap - metal).is_empty():
            missing += 1
    labelled = sum(1 for rect in rects if any(rect.contains(point) for point in labels.get(net, [])))
    if missing or not rects or labelled == 0:
        fail(f"{net}: {missing} of {len(rects)} straps not on TopMetal1 pins, {labelled} labelled")
    else:
        passed(f"{net}: {len(rects)} TopMetal1 straps are pins of the layout, {labelled} with the label {net}")
others = sorted(name for name in labels if name not in ("VDD", "VSS"))
if others:
    fail(f"TopMetal1 labels other than the supplies: {others[:5]}")

if failures:
    print(f"check_gds: {failures} failures")
    sys.exit(1)
print("check_gds: all passed")
