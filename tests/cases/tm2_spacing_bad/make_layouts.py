#!/usr/bin/env python3
# ============================================================================
# make_layouts.py
# Bad and near-miss TopMetal2 layouts for tm2_spacing.py
# ============================================================================

import sys
from pathlib import Path

import klayout.db as db

TOPMETAL1     = (126, 0)
TOPMETAL2     = (134, 0)
TOPMETAL2_PIN = (134, 2)
TOPMETAL2_TXT = (134, 25)

# Line pairs as (x1, y1, x2, y2) in um. The violations are a 6 um line
# beside a 4 um one and, upright, two wide lines. Every near miss misses
# TM2.bR by one limit.
VIOLATIONS = {
    "wide_narrow":  ((0, 0, 100, 6), (20, 10, 80, 14)),
    "wide_wide":    ((150, 0, 156, 100), (160, 20, 168, 80)),
}
NEAR_MISSES = {
    "run_40":       ((0, 40, 100, 46), (30, 50, 70, 54)),
    "space_5p5":    ((0, 80, 100, 86), (20, 91.5, 80, 95.5)),
    "space_5":      ((0, 120, 100, 126), (20, 131, 80, 135)),
    "run_50":       ((0, 160, 100, 166), (25, 170, 75, 174)),
    "width_5":      ((0, 200, 100, 205), (0, 209, 100, 214)),
}


def new_layout(name):
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell(name)


def draw(cell, layer, boxes):
    index = cell.layout().layer(*layer)
    for box in boxes:
        cell.shapes(index).insert(db.DBox(*box))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    # Violations among the near misses, which sit in a child cell
    layout, top = new_layout("tm2_lines")
    for pair in VIOLATIONS.values():
        draw(top, TOPMETAL2, pair)
    misses = layout.create_cell("tm2_near_misses")
    for pair in NEAR_MISSES.values():
        draw(misses, TOPMETAL2, pair)
    top.insert(db.DCellInstArray(misses.cell_index(), db.DTrans()))
    layout.write(str(out / "lines.gds"))

    # Near misses alone
    layout, top = new_layout("tm2_near_misses")
    for pair in NEAR_MISSES.values():
        draw(top, TOPMETAL2, pair)
    layout.write(str(out / "near_misses.gds"))

    # A pin and its label on TopMetal2 with no drawn line, one level down.
    # The TopMetal1 pair would break TM2.bR on TopMetal2 and must be ignored.
    layout, top = new_layout("tm2_clearance")
    draw(top, TOPMETAL1, VIOLATIONS["wide_narrow"])
    pin = layout.create_cell("tm2_pin")
    draw(pin, TOPMETAL2_PIN, [(0, 0, 10, 10)])
    pin.shapes(layout.layer(*TOPMETAL2_TXT)).insert(db.DText("VDD", db.DTrans(5, 5)))
    top.insert(db.DCellInstArray(pin.cell_index(), db.DTrans(200, 0)))
    layout.write(str(out / "clearance.gds"))

    print(f"make_layouts: wrote lines.gds, near_misses.gds and clearance.gds in {out}")


if __name__ == "__main__":
    main()
