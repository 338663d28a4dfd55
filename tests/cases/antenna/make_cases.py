#!/usr/bin/env python3
# ============================================================================
# make_cases.py : antenna test layouts for the strict antenna check
# ============================================================================
"""Writes bad.gds, higher_diode.gds and good.gds into the folder given. The
layouts are generated at run time and never committed. Run it with a Python
that imports klayout.db ($PYTHON_EXE).
"""

import pathlib
import sys

import klayout.db as db

OUTPUT = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else None

# ----------------------------------------------------------------------------
# Layers of the antenna deck
# ----------------------------------------------------------------------------

ACTIV   = (1, 0)
GATPOLY = (5, 0)
CONT    = (6, 0)
METAL1  = (8, 0)
METAL2  = (10, 0)
VIA1    = (19, 0)

# ----------------------------------------------------------------------------
# Geometry in um
# ----------------------------------------------------------------------------

# The gate is 0.2 x 0.5 um (0.1 um2) and the Metal1 plate 8 x 5 um, so the
# plate alone gives a Metal1 ratio of 400.
GATE_ORIGIN = (2.0, 3.0)
PLATE       = (0.0, 3.9, 8.0, 8.9)

# The diode is plain Activ of 0.5 um2 with one contact, as the drain of a
# driver would be, placed to the right of the plate.
DIODE_ACTIV = (10.0, 3.0, 11.0, 3.5)
DIODE_CONT  = (10.42, 3.17, 10.58, 3.33)


def box(coordinates):
    left, bottom, right, top = coordinates
    return db.DBox(left, bottom, right, top)


def add(cell, layout, layer, coordinates):
    cell.shapes(layout.layer(*layer)).insert(box(coordinates))


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

def gate_cell(layout):
    """One transistor whose poly is contacted above the Activ."""
    cell = layout.create_cell("gate")
    add(cell, layout, ACTIV, (0.0, 0.0, 1.0, 0.5))
    add(cell, layout, GATPOLY, (0.4, -0.3, 0.6, 1.0))
    add(cell, layout, GATPOLY, (0.3, 0.9, 0.7, 1.3))
    add(cell, layout, CONT, (0.42, 1.02, 0.58, 1.18))
    return cell


def case_layout(name):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    gate = gate_cell(layout)
    top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(*GATE_ORIGIN)))
    add(top, layout, METAL1, PLATE)
    return layout, top


def write(layout, name):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    # Keep the files byte-identical from run to run.
    options.gds2_write_timestamps = False
    layout.write(str(OUTPUT / f"{name}.gds"), options)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def bad():
    layout, _ = case_layout("bad")
    write(layout, "bad")


def higher_diode():
    layout, top = case_layout("higher_diode")
    add(top, layout, ACTIV, DIODE_ACTIV)
    add(top, layout, CONT, DIODE_CONT)
    add(top, layout, METAL1, (10.3, 3.1, 10.7, 3.6))

    # The diode joins the plate only on Metal2
    add(top, layout, VIA1, (7.5, 4.1, 7.69, 4.29))
    add(top, layout, VIA1, (10.405, 3.3, 10.595, 3.49))
    add(top, layout, METAL2, (7.4, 4.0, 10.7, 4.4))
    add(top, layout, METAL2, (10.3, 3.2, 10.7, 4.1))
    write(layout, "higher_diode")


def good():
    layout, top = case_layout("good")
    add(top, layout, ACTIV, DIODE_ACTIV)
    add(top, layout, CONT, DIODE_CONT)

    # The diode joins the plate on Metal1
    add(top, layout, METAL1, (7.6, 3.1, 8.0, 4.0))
    add(top, layout, METAL1, (7.6, 3.1, 10.7, 3.4))
    write(layout, "good")


if __name__ == "__main__":
    if OUTPUT is None or len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUTPUT_FOLDER")
    OUTPUT.mkdir(parents=True, exist_ok=True)
    bad()
    higher_diode()
    good()
