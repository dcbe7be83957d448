#!/usr/bin/env python3
# ============================================================================
# tm2_spacing.py
# TopMetal2 wide-line spacing and clearance of a block's GDS
# ============================================================================

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

# Kit rule TM2.bR, in um
WIDE_LINE     = 5.0
PARALLEL_RUN  = 50.0
MIN_SPACE     = 5.0

LISTED        = 20


def report(message):
    print(f"tm2_spacing: {message}")


def read_layer_map(path):
    """TopMetal2's drawing, pin and label (layer, datatype) from a stream layer map."""
    entries = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        name, purposes, layer, datatype = words[:4]
        purposes = set(purposes.split(","))
        if name == "TopMetal2" and "NET" in purposes:
            entries.setdefault("drawing", (int(layer), int(datatype)))
        elif name == "TopMetal2" and "PIN" in purposes:
            entries.setdefault("pin", (int(layer), int(datatype)))
        elif name == "NAME" and words[1] == "TopMetal2/PIN":
            entries.setdefault("label", (int(layer), int(datatype)))
    return entries


def run_length(edge, other, wide):
    """Parallel run of the wide part of edge along other."""
    length = edge.length()
    if length == 0:
        return 0.0
    dx, dy = edge.dx() / length, edge.dy() / length

    def along(point):
        return (point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy

    low, high = sorted((along(other.p1), along(other.p2)))
    run = 0.0
    for part in (db.Edges([edge]) & wide).each():
        start, end = sorted((along(part.p1), along(part.p2)))
        run += max(0.0, min(end, high) - max(start, low))
    return run


def spacing(region, dbu):
    """Facing edge pairs under the space, those beside a wide line and the violations."""
    half = round(WIDE_LINE / 2 / dbu)
    wide = region.sized(-half).sized(half)

    # Space on TopMetal2 alone, then the width filter. A separation check of
    # the layer against its own wide part is shielded by the coincident edges
    # and misses two lines that are both wide.
    pairs = region.space_check(round(MIN_SPACE / dbu), False, db.Region.Projection)

    # The space check clips each edge to the part facing the other, so the
    # run is taken over the wide part of either edge.
    beside_wide = 0
    violations = []
    for pair in pairs.each():
        run = max(run_length(pair.first, pair.second, wide), run_length(pair.second, pair.first, wide))
        if run == 0:
            continue
        beside_wide += 1
        if run * dbu > PARALLEL_RUN + dbu / 2:
            violations.append((pair.bbox().to_dtype(dbu), pair.distance() * dbu, run * dbu))
    return wide.count(), pairs.count(), beside_wide, violations


def check_file(path, top_name, layers, allow_topmetal2):
    """Both checks on one GDS. Returns the list of failures."""
    if not Path(path).is_file():
        return [f"{path}: missing"]
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return [f"{path}: cannot read ({str(error).splitlines()[0]})"]

    # Top cell
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            return [f"{path}: no cell {top_name}"]
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            return [f"{path}: {len(tops)} top cells, name one with --top"]
        top = tops[0]
    dbu = layout.dbu
    report(f"{path}: top {top.name}, dbu {dbu:g} um")

    # Shapes on every datatype of the TopMetal2 layer
    tm2_layer = layers["drawing"][0]
    named = {datatype: purpose for purpose, (layer, datatype) in layers.items() if layer == tm2_layer}
    counts = {}
    for info in layout.layer_infos():
        if info.layer == tm2_layer:
            index = layout.find_layer(info)
            iterator = top.begin_shapes_rec(index)
            counts[info.datatype] = sum(1 for _ in iterator.each())
    found = sum(counts.values())
    listed = ", ".join(f"{counts.get(datatype, 0)} {purpose} {tm2_layer}/{datatype}"
                       for datatype, purpose in sorted(named.items()))
    others = ", ".join(f"{count} on {tm2_layer}/{datatype}"
                       for datatype, count in sorted(counts.items()) if datatype not in named)
    report(f"{path}: TopMetal2 shapes {found} ({listed}{', ' + others if others else ''})")

    # TM2.bR on the drawn lines. Inductor regions are not left out, so the
    # check is stricter there than the kit's rule.
    index = layout.find_layer(*layers["drawing"])
    region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    region.merge()
    wide, checked, beside_wide, violations = spacing(region, dbu)
    report(f"{path}: TM2.bR on {region.count()} merged lines, {wide} parts wider than {WIDE_LINE:g} um, "
           f"{checked} facing pairs under {MIN_SPACE:g} um, {beside_wide} beside a wide part, "
           f"{len(violations)} with a parallel run over {PARALLEL_RUN:g} um")
    for box, space, run in violations[:LISTED]:
        report(f"{path}: TM2.bR at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
               f"space {space:.3f} um, run {run:.3f} um")
    if len(violations) > LISTED:
        report(f"{path}: {len(violations) - LISTED} more TM2.bR violations not listed")

    failures = []
    if violations:
        failures.append(f"{path}: {len(violations)} TM2.bR violation{'s' if len(violations) > 1 else ''}")
    if allow_topmetal2:
        report(f"{path}: TopMetal2 shapes are allowed here, so only TM2.bR was checked")
    elif found:
        failures.append(f"{path}: {found} shapes on TopMetal2, where the block must draw none")
    return failures


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 rule TM2.bR and TopMetal2 clearance of GDS files")
    parser.add_argument("gds", nargs="+", help="GDS files to check")
    parser.add_argument("--top", help="top cell, where a file has several")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"), help="the kit's stream layer map")
    parser.add_argument("--allow-topmetal2", action="store_true",
                        help="check TM2.bR only, for a layout that may draw on TopMetal2")
    args = parser.parse_args()

    if not Path(args.layer_map).is_file():
        report(f"FAIL, missing layer map {args.layer_map}")
        sys.exit(1)
    layers = read_layer_map(args.layer_map)
    missing = [purpose for purpose in ("drawing", "pin", "label") if purpose not in layers]
    if missing:
        report(f"FAIL, no TopMetal2 {' or '.join(missing)} entry in {args.layer_map}")
        sys.exit(1)

    failures = []
    for path in args.gds:
        failures += check_file(path, args.top, layers, args.allow_topmetal2)
    for failure in failures:
        report(f"FAIL, {failure}")
    if failures:
        sys.exit(1)
    report(f"PASS, {len(args.gds)} file{'s' if len(args.gds) > 1 else ''}"
           f"{', TM2.bR only' if args.allow_topmetal2 else ''}")


if __name__ == "__main__":
    main()
