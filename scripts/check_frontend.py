# ============================================================================
# check_frontend.py
# Front-end layers of two GDS files compared by XOR
# ============================================================================

# Run as: klayout -zz -r scripts/check_frontend.py -rd before=FILE -rd after=FILE -rd top=NAME
#         [-rd report=FILE] [-rd layers=LYP_OR_MAP] [-rd threads=N]

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from itertools import islice
from pathlib import Path

import pya

METAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
                "Via1", "Via2", "Via3", "Via4", "TopVia1")
LISTED_BOXES = 5

settings = globals()
kit_table = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
table_path = settings.get("layers") or str(kit_table)
threads = int(settings.get("threads") or 4)
report_path = settings.get("report")
top = settings.get("top")
started = time.time()
lines = []


def say(text):
    line = f"check_frontend: {text}"
    print(line, flush=True)
    lines.append(line)


def finish(status):
    if report_path:
        Path(report_path).parent.mkdir(parents=True, exist_ok=True)
        Path(report_path).write_text("\n".join(lines) + "\n")
    sys.exit(status)


def refuse(text):
    say(f"FAIL {top or '-'}: {text}")
    finish(1)


# ----------------------------------------------------------------------------
# Layer table
# ----------------------------------------------------------------------------

def read_layer_table(path):
    """Names of (layer, datatype) pairs from a layer properties file or a stream map."""
    names = {}
    text = Path(path).read_text()
    if text.lstrip().startswith("<"):
        for entry in ElementTree.fromstring(text).iter("properties"):
            match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if match and entry.findtext("name"):
                names.setdefault((int(match.group(1)), int(match.group(2))), entry.findtext("name"))
    else:
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 4 and not words[0].startswith("#") and words[2].isdigit() and words[3].isdigit():
                names.setdefault((int(words[2]), int(words[3])), words[0])
    return names


if not all(settings.get(name) for name in ("before", "after", "top")):
    refuse("give -rd before=FILE -rd after=FILE -rd top=NAME")
try:
    layer_names = read_layer_table(table_path)
except (OSError, ElementTree.ParseError) as error:
    refuse(f"layer table {table_path} unreadable: {error}")

# Every datatype on a metal or via layer number is left out, so that pins,
# labels, fill and blockages of the routing may change with it.
metal_numbers = {}
for (layer, datatype), name in layer_names.items():
    if name.split(".")[0] in METAL_LAYERS:
        metal_numbers.setdefault(name.split(".")[0], set()).add(layer)
missing = [name for name in METAL_LAYERS if len(metal_numbers.get(name, ())) != 1]
if missing:
    refuse(f"layer table {table_path} gives no single layer number for {' '.join(missing)}")
left_out = {numbers.pop(): name for name, numbers in metal_numbers.items()}
say("metal and via layers left out: "
    + ", ".join(f"{name} {number}" for number, name in sorted(left_out.items())))

# ----------------------------------------------------------------------------
# Both layouts
# ----------------------------------------------------------------------------

layouts = {}
for side in ("before", "after"):
    path = settings[side]
    if not os.path.isfile(path):
        refuse(f"{side} file {path} is missing")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        refuse(f"{side} file {path} unreadable: {str(error).splitlines()[0]}")
    if not layout.has_cell(top):
        refuse(f"no cell {top} in {side} file {path}")
    layouts[side] = layout
    say(f"{side} {path}: {layout.cells()} cells, {len(layout.layer_indexes())} layers")

if abs(layouts["before"].dbu - layouts["after"].dbu) > 1e-12:
    refuse(f"database units differ, {layouts['before'].dbu} um before and {layouts['after'].dbu} um after")
dbu = layouts["before"].dbu

present = {}
for side, layout in layouts.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        present.setdefault((info.layer, info.datatype), set()).add(side)
compared = sorted(pair for pair in present if pair[0] not in left_out)
skipped = len(present) - len(compared)
say(f"{len(compared)} front-end layers compared, {skipped} on metal and via layer numbers left out")
if not compared:
    refuse("no front-end layer in either file")

# ----------------------------------------------------------------------------
# XOR layer by layer
# ----------------------------------------------------------------------------

# The hierarchical store maps the after file's cells onto the before file's
# by their geometry on the first XOR, which takes most of the run time on a
# full chip. Every later layer reuses that mapping.
store = pya.DeepShapeStore()
store.threads = threads


def layer_shapes(side, pair):
    layout = layouts[side]
    index = layout.find_layer(*pair)
    if index is None:
        index = layout.layer(*pair)
    shapes = layout.cell(top).begin_shapes_rec(index)
    texts = pya.Texts(layout.cell(top).begin_shapes_rec(index), store)
    return pya.Region(shapes, store), texts


def box_text(box):
    return (f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} "
            f"{box.right * dbu:.3f} {box.top * dbu:.3f}")


faults = []
drawn = {"before": 0, "after": 0}
width = max(len(layer_names.get(pair, "-")) for pair in compared)
for pair in compared:
    name = layer_names.get(pair, "-")
    number = f"{pair[0]}/{pair[1]}"
    polygons_before, texts_before = layer_shapes("before", pair)
    polygons_after, texts_after = layer_shapes("after", pair)
    counts = [polygons_before.count(), polygons_after.count(), texts_before.count(), texts_after.count()]
    drawn["before"] += counts[0]
    drawn["after"] += counts[1]

    difference = polygons_before ^ polygons_after
    differing = difference.count()

    # Labels become small boxes that carry their string, so a label that
    # moves or is renamed is found as well.
    labels_before = texts_before.polygons(1, "text")
    labels_after = texts_after.polygons(1, "text")
    same = pya.Region.SamePropertiesConstraint
    label_difference = labels_before.not_(labels_after, same) + labels_after.not_(labels_before, same)
    differing_labels = label_difference.count()

    say(f"{name:<{width}}  {number:>7}  polygons {counts[0]:>10} {counts[1]:>10}"
        f"  labels {counts[2]:>9} {counts[3]:>9}  differences {differing + differing_labels}")

    # Fault of the layer, with its first few places
    found = []
    details = []
    if len(present[pair]) == 1:
        found.append(f"layer only in the {next(iter(present[pair]))} file")
    if differing:
        found.append(f"{differing} differing polygon{'s' if differing > 1 else ''} "
                     f"within {box_text(difference.bbox())} um")
        for polygon in islice(difference.each(), LISTED_BOXES):
            details.append(f"at {box_text(polygon.bbox())} um")
    if differing_labels:
        found.append(f"{differing_labels} differing label{'s' if differing_labels > 1 else ''}")
        for polygon in islice(label_difference.each(), LISTED_BOXES):
            center = polygon.bbox().center()
            details.append(f"label '{polygon.property('text')}' at {center.x * dbu:.3f} {center.y * dbu:.3f} um")
    if found:
        faults.append((f"{number} {name}: {', '.join(found)}", details))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

say(f"{time.time() - started:.1f} s with {threads} threads")
if drawn["before"] == 0 and drawn["after"] == 0:
    refuse("no front-end polygon in either file")
for fault, details in faults:
    say(f"FAIL {top}: {fault}")
    for detail in details:
        say(f"  {detail}")
if faults:
    say(f"FAIL {top}: {len(faults)} of {len(compared)} front-end layers differ")
    finish(1)
say(f"PASS, {len(compared)} layers identical")
finish(0)
