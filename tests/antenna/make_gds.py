"""Write a small GDS that breaks the kit's cumulative antenna rule, for the
antenna check's own test.

Cell `bad`: one NMOS gate (0.5 x 0.5 um) whose poly joins, through a contact,
Metal1, Via1 and a 60 x 60 um Metal2 plate: a Metal2 ratio of about 14,400,
against the limit of 200.
Cell `good`: the same, with an n+ diode of 1 x 1 um on the Metal1 next to
the contact, so the diode joins the gate below the plate.
Cell `late`: the same diode, joined to the gate only through Metal3 above
the plate: the kit's own deck counts it as protecting the gate, and the
strict check does not count it for the Metal2 plate.

Usage: make_gds.py OUT.gds
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)
VIA2, METAL3 = (29, 0), (30, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def gate_and_plate(cell, layout):
    # Transistor: Activ across the poly, poly out to a contact on field oxide
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 0.5)
    box(cell, layout, GATPOLY, 0.75, -0.5, 1.25, 2.0)
    box(cell, layout, GATPOLY, 0.6, 1.2, 1.4, 2.0)
    box(cell, layout, CONT, 0.91, 1.51, 1.07, 1.67)
    box(cell, layout, METAL1, 0.7, 1.4, 4.0, 1.8)
    # Up to the Metal2 plate
    box(cell, layout, VIA1, 3.5, 1.5, 3.69, 1.69)
    box(cell, layout, METAL2, 3.3, 1.3, 63.3, 61.3)


def diode(cell, layout, x, joined_on_metal1):
    # n+ active with a contact to Metal1: the deck's nactiv_con
    box(cell, layout, ACTIV, x, 3.0, x + 1.0, 4.0)
    box(cell, layout, CONT, x + 0.42, 3.42, x + 0.58, 3.58)
    if joined_on_metal1:
        box(cell, layout, METAL1, x + 0.3, 1.4, x + 0.7, 3.8)
    else:
        # Diode to a Metal2 island beside the plate, then Metal3 over to the plate
        box(cell, layout, METAL1, x + 0.3, 3.3, x + 0.7, 3.8)
        box(cell, layout, VIA1, x + 0.4, 3.45, x + 0.59, 3.64)
        box(cell, layout, METAL2, x + 0.2, 3.2, x + 0.8, 3.9)
        box(cell, layout, VIA2, x + 0.4, 3.45, x + 0.59, 3.64)
        box(cell, layout, METAL3, x + 0.2, 3.2, 70.0, 3.9)
        box(cell, layout, VIA2, 62.0, 3.45, 62.19, 3.64)

def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(sys.argv[2] if len(sys.argv) > 2 else "bad")
    gate_and_plate(top, layout)
    kind = top.name
    if kind == "good":
        diode(top, layout, 2.0, True)
    elif kind == "late":
        diode(top, layout, -4.0, False)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
