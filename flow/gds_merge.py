# ============================================================================
# gds_merge.py
# GDS of a level from its DEF and the cells' GDS
# ============================================================================

# Run as: klayout -zz -r flow/gds_merge.py -rd def_file=... -rd top=... -rd lefs="..."
#         -rd gds="..." -rd layer_map=... -rd out=...
# The LEFs are named in full, never looked up beside the DEF, so that no via
# is lost when the DEF lies in another folder.

import sys

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.map_file = layer_map
config.produce_lef_pins = True
config.produce_pins = True
config.produce_labels = True
config.produce_lef_labels = True

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells and blocks come empty from the LEFs, and take their layout from GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# Some of the SRAM's inner cells are empty in the kit's own GDS, so only the
# cells that the DEF places are held to have a layout.
placed = {result.cell(index) for index in result.top_cell().each_child_cell()}
empty = [cell.name for cell in placed if cell.is_empty()]
orphans = [cell.name for cell in result.each_cell()
           if cell.name != top and cell.parent_cells() == 0]
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
via_shapes = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA")
                 for _ in cell.each_inst())
print(f"gds_merge: {top}: {result.cells()} cells, {vias} via cells, "
      f"{len(empty)} empty, {len(orphans)} orphans")
if empty or orphans or vias == 0:
    print("gds_merge: empty cells: " + " ".join(empty[:20]))
    print("gds_merge: orphan cells: " + " ".join(orphans[:20]))
    sys.exit(1)

# No time stamps, so that an unchanged layout streams to the same bytes and a
# sign-off run on the slice stays valid for the top's run.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"gds_merge: wrote {out}")
