#!/usr/bin/env python3
# ============================================================================
# slice_utilization.py
# Standard-cell area over the slice's free core area
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import check_floorplan  # noqa: E402
import floorplan  # noqa: E402
import levels  # noqa: E402
import netlist  # noqa: E402

EXCLUDED_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}


def fail(message):
    print(f"slice_utilization: FAIL, {message}")
    sys.exit(1)


def union_area(boxes):
    """Area covered by axis-aligned boxes, overlaps counted once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description="Slice utilization against the specification's target")
    parser.add_argument("def_file", help="placed or final DEF of dtsp_slice")
    levels.add_argument(parser)
    args = parser.parse_args()

    try:
        names = levels.read(args.levels)
    except (OSError, ValueError) as error:
        fail(str(error))
    lefs = netlist.platform_lefs(names.sram_cell)
    for path in [Path(args.def_file)] + lefs:
        if not path.is_file():
            fail(f"missing input {path}")
    config = floorplan.level_settings(names.slice)
    sizes = check_floorplan.lef_sizes(lefs)
    classes = netlist.lef_classes(lefs)
    layout = check_floorplan.read_def(args.def_file)

    # Every component read, every master known
    declared = re.search(r"^COMPONENTS (\d+) ;", Path(args.def_file).read_text(), re.M)
    if declared is None or int(declared.group(1)) != len(layout["components"]):
        fail(f"read {len(layout['components'])} placed components of "
             f"{declared.group(1) if declared else 'no'} declared")
    unknown = {c["master"] for c in layout["components"]} - set(sizes)
    if unknown:
        fail("masters with no LEF size: " + " ".join(sorted(unknown)[:5]))

    # Free core area
    margin = config["core_margin"]
    die = layout["die"]
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    halo = config["macro_halo"]
    macros = check_floorplan.macro_boxes(layout, sizes, {config["sram_cell"]})
    if not macros:
        fail(f"no {config['sram_cell']} in the layout")
    keepouts = [[max(b[0] - halo, core[0]), max(b[1] - halo, core[1]),
                 min(b[2] + halo, core[2]), min(b[3] + halo, core[3])] for _, b in macros]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - union_area(keepouts)

    # Standard cells, tree and repair buffers included
    cells = [c for c in layout["components"] if classes.get(c["master"], ["CORE"])[0] == "CORE"
             and not set(classes.get(c["master"], [])[1:]) & EXCLUDED_CLASSES]
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    excluded = len(layout["components"]) - len(cells) - len(macros)
    utilization = cell_area / free

    # The tolerance is the floorplan check's own. The outline moves in row
    # pairs of about 3% of the free area, and cells grow after it is frozen.
    target = config["target_utilization"]
    tolerance = config["utilization_tolerance"]
    print(f"core {core_area:.0f} um2, macros with {halo:g} um halos {core_area - free:.0f} um2, free {free:.0f} um2")
    print(f"standard cells {len(cells)}, {cell_area:.0f} um2 ({excluded} fill, decap, tap and diode cells left out)")
    print(f"utilization {100 * utilization:.1f}% against {100 * target:.0f}% +- {100 * tolerance:.0f}")
    if abs(utilization - target) > tolerance:
        fail(f"utilization {100 * utilization:.1f}% outside {100 * target:.0f}% +- {100 * tolerance:.0f}")
    print("slice_utilization: PASS")


if __name__ == "__main__":
    main()
