# ============================================================================
# make_case.py
# Small block layouts before and after a metal change
# ============================================================================

# Run as: klayout -zz -r tests/cases/frontend_bad/make_case.py -rd out=FOLDER

from pathlib import Path

import pya

TOP = "frontend_case"

ACTIV         = (1, 0)
ACTIV_FILLER  = (1, 22)
GATPOLY       = (5, 0)
GATPOLY_FILL  = (5, 22)
CONT          = (6, 0)
PSD           = (14, 0)
NWELL         = (31, 0)
TEXT          = (63, 0)
BOUNDARY      = (189, 4)
METAL1        = (8, 0)
METAL1_PIN    = (8, 2)
METAL1_FILLER = (8, 22)
METAL1_TEXT   = (8, 25)
VIA1          = (19, 0)
METAL2        = (10, 0)
METAL2_PIN    = (10, 2)
METAL2_TEXT   = (10, 25)
VIA2          = (29, 0)
METAL3        = (30, 0)
VIA3          = (49, 0)
METAL4        = (50, 0)
VIA4          = (66, 0)
METAL5        = (67, 0)
TOPVIA1       = (125, 0)
TOPMETAL1     = (126, 0)
TOPMETAL1_PIN = (126, 2)
TOPMETAL1_FIL = (126, 22)
TOPVIA2       = (133, 0)
TOPMETAL2     = (134, 0)

# One manufacturing grid step of the kit, in um
GRID = 0.005

# Each case is the metal change of the spare rewiring, with at most one
# fault on top of it. The before file has none of these.
CASES = {
    "metal_only": {"activ_shift": 0.0, "topmetal2": False},
    "activ_moved": {"activ_shift": GRID, "topmetal2": False},
    "topmetal2_added": {"activ_shift": 0.0, "topmetal2": True},
}


def draw(cell, layer, *boxes):
    index = cell.layout().layer(*layer)
    for box in boxes:
        cell.shapes(index).insert(pya.DBox(*box))


def label(cell, layer, text, x, y):
    cell.shapes(cell.layout().layer(*layer)).insert(pya.DText(text, pya.DTrans(x, y)))


def unit_cell(layout):
    """An inverter-like cell with wells, diffusion, gate and contacts."""
    cell = layout.create_cell("unit_cell")
    draw(cell, BOUNDARY, (0, 0, 2.88, 3.78))
    draw(cell, NWELL, (-0.15, 1.85, 3.03, 3.93))
    draw(cell, PSD, (0.2, 2.1, 2.68, 3.5))
    draw(cell, ACTIV, (0.4, 0.4, 2.48, 1.3), (0.4, 2.3, 2.48, 3.3))
    draw(cell, GATPOLY, (1.34, 0.2, 1.54, 3.5))
    draw(cell, CONT, (0.6, 0.7, 0.76, 0.86), (2.12, 0.7, 2.28, 0.86),
         (0.6, 2.7, 0.76, 2.86), (2.12, 2.7, 2.28, 2.86))
    draw(cell, METAL1, (0, -0.15, 2.88, 0.15), (0, 3.63, 2.88, 3.93), (2.05, 0.6, 2.35, 3.0))
    draw(cell, METAL1_PIN, (2.05, 0.6, 2.35, 3.0))
    label(cell, METAL1_TEXT, "Y", 2.2, 1.8)
    return cell


def tap_cell(layout, activ_shift):
    cell = layout.create_cell("tap_cell")
    draw(cell, BOUNDARY, (0, 0, 0.96, 3.78))
    draw(cell, ACTIV, (0.2 + activ_shift, 0.3, 0.76 + activ_shift, 0.9))
    draw(cell, CONT, (0.4, 0.52, 0.56, 0.68))
    draw(cell, METAL1, (0, -0.15, 0.96, 0.15), (0.3, 0.15, 0.66, 0.9))
    return cell


def write_case(path, after, activ_shift=0.0, topmetal2=False):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    unit = unit_cell(layout)
    tap = tap_cell(layout, activ_shift)

    # Placement. After the change the row is four single instances, which a
    # flat comparison must take as the same geometry as the array.
    pitch = pya.DVector(2.88, 0)
    if after:
        for column in range(4):
            top.insert(pya.DCellInstArray(unit.cell_index(), pya.DTrans(pitch * column)))
    else:
        top.insert(pya.DCellInstArray(unit.cell_index(), pya.DTrans(), pitch, pya.DVector(0, 3.78), 4, 1))
    top.insert(pya.DCellInstArray(tap.cell_index(), pya.DTrans(11.52, 0)))

    # Front-end fill and the block label
    draw(top, ACTIV_FILLER, (14.0, 1.0, 15.0, 2.0), (14.0, 2.5, 15.0, 3.5))
    draw(top, GATPOLY_FILL, (15.5, 1.0, 16.0, 3.5))
    label(top, TEXT, TOP, 8.0, 1.9)

    # Routing of release 1.1
    draw(top, VIA1, (2.1, 1.7, 2.3, 1.9))
    if not after:
        draw(top, METAL2, (2.0, 1.6, 9.0, 2.0))
        draw(top, METAL2_PIN, (8.6, 1.6, 9.0, 2.0))
        label(top, METAL2_TEXT, "net_a", 8.8, 1.8)
        draw(top, METAL1_FILLER, (16.5, 1.0, 17.5, 2.0))

    # Spare rewiring up to TopMetal1: Metal2 rerouted with its pin, and a
    # stack of vias down from a TopMetal1 pin
    else:
        draw(top, METAL2, (2.0, 1.6, 4.0, 2.0), (3.6, 1.6, 4.0, 3.0), (3.6, 2.6, 12.0, 3.0))
        draw(top, METAL2_PIN, (11.6, 2.6, 12.0, 3.0))
        label(top, METAL2_TEXT, "net_b", 11.8, 2.8)
        draw(top, VIA1, (7.9, 1.7, 8.1, 1.9))
        draw(top, METAL1, (7.8, 1.6, 8.2, 2.0))
        draw(top, VIA2, (11.7, 2.7, 11.9, 2.9))
        draw(top, METAL3, (11.5, 2.5, 12.1, 3.1))
        draw(top, VIA3, (11.7, 2.7, 11.9, 2.9))
        draw(top, METAL4, (11.5, 2.5, 12.1, 3.1))
        draw(top, VIA4, (11.7, 2.7, 11.9, 2.9))
        draw(top, METAL5, (11.2, 2.2, 12.4, 3.4))
        draw(top, TOPVIA1, (11.4, 2.4, 12.2, 3.2))
        draw(top, TOPMETAL1, (10.0, 1.0, 13.6, 4.6))
        draw(top, TOPMETAL1_PIN, (10.0, 1.0, 13.6, 4.6))
        draw(top, TOPMETAL1_FIL, (16.5, 2.5, 19.5, 5.5))
    if topmetal2:
        draw(top, TOPVIA2, (11.0, 2.0, 12.6, 3.6))
        draw(top, TOPMETAL2, (9.0, 0.0, 15.0, 6.0))

    layout.write(str(path))


folder = Path(out)
folder.mkdir(parents=True, exist_ok=True)
write_case(folder / "before.gds", after=False)
for name, case in CASES.items():
    write_case(folder / f"{name}.gds", after=True, **case)
print(f"make_case: wrote before.gds and {', '.join(f'{name}.gds' for name in CASES)} in {folder}")
