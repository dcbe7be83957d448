# ============================================================================
# check_outline.py
# Every drawn shape inside the abstract's outline
# ============================================================================

# Run as: klayout -zz -r scripts/check_outline.py -rd gds=FILE -rd lef=FILE -rd top=NAME

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Outline from the abstract
# ----------------------------------------------------------------------------

size = None
origin = (0.0, 0.0)
in_macro = False
with open(lef) as stream:
    for line in stream:
        words = line.replace(";", " ").split()
        if words[:2] == ["MACRO", top]:
            in_macro = True
        elif in_macro and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif in_macro and words[:1] == ["ORIGIN"] and len(words) >= 3:
            origin = (float(words[1]), float(words[2]))
        elif in_macro and words[:2] == ["END", top]:
            break
if size is None:
    print(f"check_outline: FAIL {top}: no SIZE for macro {top} in {lef}")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
if not layout.has_cell(top):
    print(f"check_outline: FAIL {top}: no cell {top} in {gds}")
    sys.exit(1)
cell = layout.cell(top)
dbu = layout.dbu

# LEF places the outline's lower left corner at minus the origin
outline = pya.DBox(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
box = pya.Box.from_dbox(outline.transformed(pya.DCplxTrans(1 / dbu)))
if abs(box.left * dbu - outline.left) > 1e-6 or abs(box.top * dbu - outline.top) > 1e-6:
    print(f"check_outline: FAIL {top}: outline {outline} is off the grid of {dbu} um")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Shapes beyond it, layer by layer
# ----------------------------------------------------------------------------

# Four strips around the outline, each far wider than any shape, are searched
# through the whole hierarchy, so that only shapes near the edge are read.
reach = 10 * max(box.width(), box.height())
frame = [
    pya.Box(box.left - reach, box.top, box.right + reach, box.top + reach),
    pya.Box(box.left - reach, box.bottom - reach, box.right + reach, box.bottom),
    pya.Box(box.left - reach, box.bottom, box.left, box.top),
    pya.Box(box.right, box.bottom, box.right + reach, box.top),
]
inside = pya.Region(box)

faults = []
layers = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    layers += 1
    outside = pya.Region()
    texts = 0
    for strip in frame:
        shapes = cell.begin_shapes_rec_overlapping(layer_index, strip)
        outside += pya.Region(shapes)
        texts_iter = cell.begin_shapes_rec_overlapping(layer_index, strip)
        while not texts_iter.at_end():
            shape = texts_iter.shape()
            if shape.is_text():
                point = shape.text.trans.disp
                point = texts_iter.trans() * point
                if not box.contains(point):
                    texts += 1
            texts_iter.next()
    outside = outside - inside
    if outside.is_empty() and texts == 0:
        continue
    reach_out = outside.bbox()
    extent = ""
    if not outside.is_empty():
        over = max(box.left - reach_out.left, reach_out.right - box.right,
                   box.bottom - reach_out.bottom, reach_out.top - box.top, 0)
        extent = (f", {outside.count()} polygons up to {over * dbu:.3f} um out, "
                  f"box {reach_out.left * dbu:.3f} {reach_out.bottom * dbu:.3f} "
                  f"{reach_out.right * dbu:.3f} {reach_out.top * dbu:.3f}")
    faults.append(f"layer {info.layer}/{info.datatype}{extent}"
                  + (f", {texts} labels outside" if texts else ""))

print(f"check_outline: {top}: outline {outline.left:.3f} {outline.bottom:.3f} "
      f"{outline.right:.3f} {outline.top:.3f} um, {layers} layers read")
for fault in faults:
    print(f"check_outline: FAIL {top}: {fault}")
if not faults:
    print(f"check_outline: {top}: every shape inside the outline")
sys.exit(1 if faults else 0)
