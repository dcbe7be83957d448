# ============================================================================
# check_gds.py
# Read-back of a hand-off GDS and its top cell
# ============================================================================

# Run as: klayout -zz -r scripts/check_gds.py -rd gds=FILE -rd top=NAME

import sys

import pya

layout = pya.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
faults = []
if tops != [top]:
    faults.append(f"top cells {' '.join(tops) or 'none'}, where {top} alone is expected")

# A cell that the top places must have a layout of its own, as an abstract
# left in by mistake would be empty.
if layout.has_cell(top):
    top_cell = layout.cell(top)
    placed = [layout.cell(index) for index in top_cell.each_child_cell()]
    empty = sorted(cell.name for cell in placed if cell.is_empty())
    if empty:
        faults.append(f"{len(empty)} placed cells are empty, such as {empty[0]}")
    box = top_cell.dbbox()
    print(f"check_gds: {top}: {layout.cells()} cells, {len(placed)} placed in the top, "
          f"box {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um")

for fault in faults:
    print(f"check_gds: FAIL {top}: {fault}")
sys.exit(1 if faults else 0)
