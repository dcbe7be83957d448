#!/usr/bin/env python3
# ============================================================================
# floorplan.py
# Outline, macro and pin placement from the data flow
# ============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings  # noqa: E402

GRID = 0.005


def snap(value, step, mode="nearest"):
    count = value / step
    if mode == "up":
        count = math.ceil(count - 1e-9)
    elif mode == "down":
        count = math.floor(count + 1e-9)
    else:
        count = round(count)
    return round(count * step, 4)


def bit_order(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def spread(names, low, high, pitch, step):
    """Centres of pins spread evenly over [low, high], at least pitch apart
    and on the track grid."""
    if not names:
        return []
    pitch = snap(pitch, step, "up")
    span = pitch * (len(names) - 1)
    if span > high - low:
        sys.exit(f"floorplan: {len(names)} pins do not fit between "
                 f"{low:.2f} and {high:.2f} um at {pitch} um")
    start = snap((low + high - span) / 2, step)
    return [(name, round(start + index * pitch, 4)) for index, name in enumerate(names)]


def strap_pitch(slice_width, config):
    """Largest strap pitch near the target on the site grid that divides the
    slice pitch (slice width plus a legal channel)."""
    best = None
    site = config["site_width"]
    target = config["strap_pitch_target"]
    low = slice_width + config["channel_min"]
    high = slice_width + config["channel_max"]
    for count in range(int(low / (2 * target)), int(high / (target / 2)) + 1):
        if count == 0:
            continue
        for pitch in (snap(low / count, site, "up"), snap(high / count, site, "down")):
            if low - 1e-6 <= pitch * count <= high + 1e-6:
                key = (abs(pitch - target), -pitch * count)
                if best is None or key < best[0]:
                    best = (key, pitch, count)
    if best is None:
        sys.exit("floorplan: no strap pitch fits the channel limits")
    _, pitch, count = best
    return pitch, round(pitch * count, 4)


def row_area(core, config):
    """Core area for the rows, inset from the planned core so that no cell
    shape reaches the die edge."""
    inset_x = config["row_inset_x"]
    inset_y = config["row_inset_y"]
    return [round(core[0] + inset_x, 4), round(core[1] + inset_y, 4),
            round(core[2] - inset_x, 4), round(core[3] - inset_y, 4)]


def spare_grid(cover, reach):
    """Fewest centres on a regular grid over the cover box with every point
    of it within the reach of one."""
    width = cover[2] - cover[0]
    height = cover[3] - cover[1]
    best = None
    for long_side, short_side, flip in ((width, height, False), (height, width, True)):
        # Lines of groups across the short side first, then the pitch along
        # the other that the reach leaves
        across = math.ceil(short_side / (reach * math.sqrt(2)) - 1e-9)
        step_across = short_side / across
        half_along = math.sqrt(reach ** 2 - (step_across / 2) ** 2)
        along = math.ceil(long_side / (2 * half_along) - 1e-9)
        if best is None or across * along < best[0]:
            best = (across * along, across, along, flip)
    _, across, along, flip = best
    columns, rows = (across, along) if flip else (along, across)
    return [(round(cover[0] + (column + 0.5) * width / columns, 4),
             round(cover[1] + (row + 0.5) * height / rows, 4))
            for row in range(rows) for column in range(columns)]


def spare_column(cover, reach, anchor, near):
    """Centres in one column along a narrow cover box, in rows centred on the
    anchor height: an even number of rows, the fewest at which the two beside
    the anchor stand within near of it, and every point of the box within
    the reach of one."""
    width = cover[2] - cover[0]
    if width >= reach * math.sqrt(2):
        sys.exit(f"floorplan: a column of spare groups cannot cover {width:.2f} um across")
    half_along = math.sqrt(reach ** 2 - (width / 2) ** 2)
    # Distance from the anchor that the outer rows must reach
    span = max(anchor - cover[1], cover[3] - anchor) - half_along
    rows = 2
    while True:
        pitch = max(span, 0.0) / ((rows - 1) / 2)
        if pitch <= 2 * half_along and pitch / 2 <= near:
            break
        rows += 2
    x = round((cover[0] + cover[2]) / 2, 4)
    return [(x, round(anchor + (row - (rows - 1) / 2) * pitch, 4)) for row in range(rows)]


def plan_spares(areas, reach):
    """Spare groups over the logic areas, numbered from south-west. Each area
    gives the box its groups must cover, the box they may stand in and the
    kind of group. Where only part of it has a clock, it gives the height
    that the clock runs at and how near a group with a flop must stand to
    it, or the strip along its west edge that holds no register."""
    groups = []
    for area in areas:
        low_x, low_y, high_x, high_y = area["place"]
        anchor = area.get("clock_y")
        grid = (spare_column(area["cover"], reach, anchor, area["near"]) if anchor is not None
                else spare_grid(area["cover"], reach))
        for x, y in grid:
            kind = area["kind"]
            # Flops only where a clock runs within the reach
            if anchor is not None and abs(y - anchor) > area["near"]:
                kind = "gates"
            if x < area.get("unclocked_west", -math.inf):
                kind = "gates"
            groups.append({"kind": kind, "x": min(max(x, low_x), high_x),
                           "y": min(max(y, low_y), high_y)})
    groups.sort(key=lambda group: (group["x"], group["y"]))
    for index, group in enumerate(groups):
        group["name"] = f"spare_g{index:02d}"
    return groups


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

def plan_slice(design, config):
    halo = config["macro_halo"]
    row = config["row_height"]
    site = config["site_width"]
    macros = sorted(design["macros"], key=lambda macro: macro["name"])
    columns = config["macro_columns"]
    rows = config["macro_rows"]
    if len(macros) != columns * rows:
        sys.exit(f"floorplan: the slice holds {len(macros)} macros, the plan "
                 f"has {columns} x {rows} places")
    macro_width = max(macro["width"] for macro in macros)
    macro_height = max(macro["height"] for macro in macros)

    # Macro columns with their halos fill the width, so the band between the
    # rows is the only room for cells.
    core_width = snap(columns * (macro_width + 2 * halo), site, "up")
    stack = rows * (macro_height + 2 * halo)
    placed_area = design["cell_area"] * config["cell_area_growth"]
    # A band height in the settings fixes the outline, as at RTL freeze
    fixed = config.get("band_height")
    if fixed not in (None, []):
        band = float(fixed)
    else:
        band = placed_area / (config["target_utilization"] * core_width)
    core_height = snap(stack + band, row, "up")
    band = core_height - stack
    margin = config["core_margin"]
    die = [0.0, 0.0, round(core_width + 2 * margin, 4), round(core_height + 2 * margin, 4)]
    core = [margin, margin, margin + core_width, margin + core_height]

    # North row in R0 and south row mirrored, so that the pins on each
    # macro's long edge face the band.
    places = []
    for index, macro in enumerate(macros):
        column = index % columns
        north = index < columns
        x = core[0] + halo + column * (macro_width + 2 * halo)
        if north:
            y = core[3] - halo - macro_height
            orient = config["north_orientation"]
        else:
            y = core[1] + halo
            orient = config["south_orientation"]
        places.append({"name": macro["name"], "master": macro["master"],
                       "x": snap(x, GRID), "y": snap(y, GRID), "orient": orient,
                       "width": macro["width"], "height": macro["height"], "halo": halo})
    band_low = core[1] + rows // 2 * (macro_height + 2 * halo)
    band_high = band_low + band

    # West pins: inputs north of the clock entry, outputs south of it
    step = config["track_pitch_y"]
    ports = [port for port in design["ports"] if port["direction"] in ("input", "output")]
    clock = config["clock_port"]
    inputs = sorted((p["name"] for p in ports if p["direction"] == "input" and p["name"] != clock),
                    key=bit_order)
    outputs = sorted((p["name"] for p in ports if p["direction"] == "output"), key=bit_order)
    centre = snap((band_low + band_high) / 2, step)
    pitch = snap(config["pin_pitch"], step, "up")
    pins = [{"name": clock, "edge": "west", "layer": config["pin_layer_h"], "x": die[0], "y": centre}]
    for index, name in enumerate(inputs):
        pins.append({"name": name, "edge": "west", "layer": config["pin_layer_h"], "x": die[0],
                     "y": round(centre + (index + 1) * pitch, 4)})
    for index, name in enumerate(outputs):
        pins.append({"name": name, "edge": "west", "layer": config["pin_layer_h"], "x": die[0],
                     "y": round(centre - (index + 1) * pitch, 4)})
    if any(pin["y"] < band_low + pitch or pin["y"] > band_high - pitch for pin in pins):
        sys.exit("floorplan: the slice pins do not fit within the band")

    # Metal5 corridor for the nets of the slices behind this one
    signal_ports = len(pins)
    tracks = config["slices_behind"] * signal_ports
    corridor_height = min(band, snap(tracks * config["track_pitch_y"] / config["corridor_usage"], step, "up"))
    corridor = [die[0], snap(centre - corridor_height / 2, step), die[2],
                snap(centre + corridor_height / 2, step)]

    pitch_straps, slice_pitch = strap_pitch(die[2], config)
    utilization = placed_area / (core_width * band)

    # Spare groups over the band, the slice's only room for cells
    rows_box = row_area(core, config)
    band_box = [rows_box[0], band_low, rows_box[2], band_high]
    reach = config["spare_reach"] - config["spare_margin"]
    spares = plan_spares([{"kind": "full", "cover": band_box, "place": band_box}], reach)
    return {
        "level": design["level"],
        "die": die,
        "core": rows_box,
        "band": [core[0], round(band_low, 4), core[2], round(band_high, 4)],
        "band_height": round(band, 4),
        "macros": places,
        "macro_halo": halo,
        "pins": pins,
        "corridor": corridor,
        "corridor_tracks": tracks,
        "strap_pitch": pitch_straps,
        "slice_pitch": slice_pitch,
        "channel": round(slice_pitch - die[2], 4),
        "synthesized_cell_area": round(design["cell_area"], 1),
        "cell_area_growth": config["cell_area_growth"],
        "expected_cell_area": round(placed_area, 1),
        "expected_utilization": round(utilization, 4),
        "cells": design["cell_count"],
        "spares": spares,
    }


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def plan_top(design, config, slice_plan):
    halo = config["macro_halo"]
    row = config["row_height"]
    site = config["site_width"]
    margin = config["edge_margin"]
    slice_width = slice_plan["die"][2]
    slice_height = slice_plan["die"][3]
    pitch = slice_plan["strap_pitch"]
    slice_pitch = slice_plan["slice_pitch"]
    channel = slice_plan["channel"]

    blocks = sorted((m for m in design["macros"] if m["master"] == config["slice_master"]),
                    key=lambda macro: bit_order(macro["name"]))
    memories = sorted((m for m in design["macros"] if m["master"] != config["slice_master"]),
                      key=lambda macro: macro["name"])
    if len(blocks) != config["slice_count"]:
        sys.exit(f"floorplan: {len(blocks)} slices found, {config['slice_count']} expected")
    if len(memories) != 2:
        sys.exit(f"floorplan: {len(memories)} offset macros found, 2 expected")

    # The strip's height follows from its aspect ratio. The slices stay
    # centred between two equal bands on the row grid, and the band that
    # brings the width over height nearest the target is taken, with the top
    # region at the least width that its offset macros and logic need.
    slices_width = (len(blocks) - 1) * slice_pitch + slice_width
    # Nothing but the block halo lies east of the last slice, so no row is
    # left there without a strap.
    east_margin = snap(config["block_halo"], site, "up")
    memory_width = max(m["width"] for m in memories)
    memory_height = max(m["height"] for m in memories)
    band_rows = config.get("strip_band_rows")
    if band_rows not in (None, []):
        # Bands of a fixed number of rows set the height instead. The region
        # west of the logic column then holds only the band between the
        # offset macros, and the region is as wide as its logic needs over
        # all its free area.
        slice_y = round(int(band_rows) * row, 4)
        height = round(slice_height + 2 * slice_y, 4)
        slice_band = slice_plan["band"][3] - slice_plan["band"][1]
        kept_out = (memory_width + 2 * halo) * (height - slice_band)
        logic_area = design["cell_area"] * config["cell_area_growth"] / config["region_utilization"]
        first = snap((logic_area + kept_out) / height + channel, pitch, "up")
        width = snap(first + slices_width + east_margin, site, "up")
    else:
        choices = []
        for rows in range(math.ceil(margin / row - 1e-9), math.ceil(margin / row) + 200):
            slice_y = round(rows * row, 4)
            height = round(slice_height + 2 * slice_y, 4)
            logic_width = design["cell_area"] * config["cell_area_growth"] / (config["region_utilization"] * height)
            first = snap(memory_width + 2 * halo + logic_width + channel, pitch, "up")
            width = snap(first + slices_width + east_margin, site, "up")
            choices.append((abs(width / height - config["strip_aspect"]), slice_y, height, first, width))
        _, slice_y, height, first, width = min(choices)
    region = round(first - channel, 4)
    die = [0.0, 0.0, width, height]
    core = [config["core_margin"], config["core_margin"],
            round(width - config["core_margin"], 4), round(height - config["core_margin"], 4)]

    # Channels west of each slice, where the repeaters of the long nets go
    channels = [[round(first + index * slice_pitch - channel, 4), round(first + index * slice_pitch, 4)]
                for index in range(len(blocks))]

    places = []
    for index, block in enumerate(blocks):
        places.append({"name": block["name"], "master": block["master"],
                       "x": round(first + index * slice_pitch, 4), "y": slice_y, "orient": "R0",
                       "width": block["width"], "height": block["height"],
                       "halo": config["block_halo"]})

    # Offset macros at the west side of the top region, in line with the
    # slices' macro rows and pins facing the band between them. The region's
    # logic then stands in one column of the full height at the corridor's
    # mouth.
    if config["memory_side"] == "west":
        memory_x = snap(halo, GRID)
        free_low = memory_x + memory_width + halo
        free_high = region
    else:
        memory_x = snap(region - halo - memory_width, GRID)
        free_low = 0.0
        free_high = memory_x - halo
    band_low = slice_y + slice_plan["band"][1]
    band_high = slice_y + slice_plan["band"][3]
    north = memories[0]
    south = memories[1]
    places.append({"name": north["name"], "master": north["master"], "x": memory_x,
                   "y": snap(band_high + halo, GRID), "orient": config["north_orientation"],
                   "width": north["width"], "height": north["height"], "halo": halo})
    places.append({"name": south["name"], "master": south["master"], "x": memory_x,
                   "y": snap(band_low - halo - memory_height, GRID), "orient": config["south_orientation"],
                   "width": south["width"], "height": south["height"], "halo": halo})

    # Pins by edge, within the top region and clear of the macros' halos
    names = sorted((p["name"] for p in design["ports"] if p["direction"] in ("input", "output")),
                   key=bit_order)

    def matching(patterns):
        chosen = []
        for pattern in patterns:
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            chosen += [n for n in names if regex.match(n) and n not in chosen]
        return chosen

    pitch_pins = config["pin_pitch"]
    step_x = config["track_pitch_x"]
    step_y = config["track_pitch_y"]
    pins = []
    north_names = matching(config["pins_north_west"]) + matching(config["pins_north"])
    third = width / 3
    for name, x in spread(north_names, free_low + margin, min(free_high, third) - margin, pitch_pins, step_x):
        pins.append({"name": name, "edge": "north", "layer": config["pin_layer_v"], "x": x, "y": height})
    south_names = matching(config["pins_south"])
    for name, x in spread(south_names, free_low + margin, free_high - margin, pitch_pins, step_x):
        pins.append({"name": name, "edge": "south", "layer": config["pin_layer_v"], "x": x, "y": 0.0})
    centre = snap((band_low + band_high) / 2, step_y)
    for name in matching(config["pins_west"]):
        pins.append({"name": name, "edge": "west", "layer": config["pin_layer_h"], "x": 0.0, "y": centre})
    placed = {pin["name"] for pin in pins}
    missing = [name for name in names if name not in placed]
    if missing:
        sys.exit(f"floorplan: no edge for ports {' '.join(missing[:8])}")

    # Global placement keeps the top's logic out of the channels, which the
    # flow fills with its own repeaters and transport flops. The bands north
    # and south of the slices hold no cells but in the channels, since repair
    # would otherwise drop the buffers of nets over a slice there, hundreds
    # of microns from their wires.
    fences = [[x0, 0.0, x1, height] for x0, x1 in channels]

    # Spare groups in the logic column, which reach channel 0 as well, in the
    # band between the offset macros and along channels 1 to 3
    rows_box = row_area(core, config)
    areas = [{"kind": "full", "cover": [free_low, rows_box[1], channels[0][1], rows_box[3]],
              "place": [free_low, rows_box[1], free_high, rows_box[3]]}]
    if config["memory_side"] == "west":
        between = [rows_box[0], round(band_low, 4), free_low, round(band_high, 4)]
        areas.append({"kind": "full", "cover": between, "place": between,
                      "unclocked_west": rows_box[0] + config["spare_port_strip"]})
    # A channel's clock cells (its trunk hop and entry, its taps with their
    # pads and trims, and the copy of the transport gate) stand at the
    # trunk's height, which is the clk_core pin's at the band's centre, so
    # the column of groups is centred there and its groups with a flop stand
    # within the reach of them.
    for x0, x1 in channels[1:]:
        channel_box = [x0, rows_box[1], x1, rows_box[3]]
        areas.append({"kind": "small", "cover": channel_box, "place": channel_box, "clock_y": centre,
                      "near": config["spare_reach"] - config["spare_margin"] - config["spare_trunk_spread"]})
    spares = plan_spares(areas, config["spare_reach"] - config["spare_margin"])
    bands = []
    for place in places[:len(blocks)]:
        x0, x1 = place["x"], round(place["x"] + slice_width, 4)
        bands += [[x0, 0.0, x1, slice_y], [x0, round(slice_y + slice_height, 4), x1, height]]
    # The rows beyond the offset macros are kept empty too, so that no cell
    # stands out of reach of the column's spare groups.
    if config["memory_side"] == "west":
        bands += [[0.0, 0.0, free_low, slice_y], [0.0, round(slice_y + slice_height, 4), free_low, height]]

    return {
        "level": design["level"],
        "die": die,
        "core": rows_box,
        "band": [0.0, round(band_low, 4), width, round(band_high, 4)],
        "macros": places,
        "macro_halo": halo,
        "pins": pins,
        "corridor": [],
        "strap_pitch": pitch,
        "slice_pitch": slice_pitch,
        "channel": channel,
        "channels": channels,
        "fences": fences,
        "bands": bands,
        "slice_corridor": [round(slice_y + slice_plan["corridor"][1], 4), round(slice_y + slice_plan["corridor"][3], 4)],
        "region_width": region,
        "slice_y": slice_y,
        "aspect": round(width / height, 3),
        "synthesized_cell_area": round(design["cell_area"], 1),
        "cells": design["cell_count"],
        "spares": spares,
    }


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def level_settings(level):
    """Settings of a level. The settings file of a derivative's level names
    the level whose file it sources first (shared_level), and its own lines
    override that level's."""
    values = settings.read(level)
    shared = values.get("shared_level")
    if shared in (None, []):
        return values
    values = level_settings(shared)
    path = settings.FLOW_DIR / "settings" / f"{level}.tcl"
    for line in path.read_text().splitlines():
        match = settings.SETTING.match(line)
        if line.rstrip().endswith("\\") or not match or "$" in match.group(2) or "[" in match.group(2):
            continue
        values[match.group(1)] = settings._value(match.group(2))
    return values


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def brace(value):
    return "{" + str(value) + "}"


def write_tcl(plan, path):
    lines = [f"set die_area    {{{' '.join(str(v) for v in plan['die'])}}}",
             f"set core_area   {{{' '.join(str(v) for v in plan['core'])}}}",
             f"set band_box    {{{' '.join(str(v) for v in plan['band'])}}}",
             f"set corridor    {{{' '.join(str(v) for v in plan['corridor'])}}}",
             f"set strap_pitch {plan['strap_pitch']}",
             f"set channels    {{{' '.join('{' + ' '.join(str(v) for v in c) + '}' for c in plan.get('channels', []))}}}",
             f"set fences      {{{' '.join('{' + ' '.join(str(v) for v in c) + '}' for c in plan.get('fences', []))}}}",
             f"set bands       {{{' '.join('{' + ' '.join(str(v) for v in c) + '}' for c in plan.get('bands', []))}}}",
             f"set slice_corridor {{{' '.join(str(v) for v in plan.get('slice_corridor', []))}}}",
             f"set row_halo    {min(macro['halo'] for macro in plan['macros'])}",
             "set macro_places {"]
    for macro in plan["macros"]:
        box = [macro["x"], macro["y"], round(macro["x"] + macro["width"], 4),
               round(macro["y"] + macro["height"], 4)]
        lines.append(f"  {{{brace(macro['name'])} {macro['x']} {macro['y']} {macro['orient']} "
                     f"{macro['halo']} {{{' '.join(str(v) for v in box)}}}}}")
    lines.append("}")
    lines.append("set spare_groups {")
    for group in plan["spares"]:
        lines.append(f"  {{{group['name']} {group['kind']} {group['x']} {group['y']}}}")
    lines.append("}")
    lines.append("set pin_places {")
    for pin in plan["pins"]:
        lines.append(f"  {{{brace(pin['name'])} {pin['layer']} {pin['x']} {pin['y']}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Floorplan of one level")
    parser.add_argument("--design", required=True, help="objects found by the floorplan stage (JSON)")
    parser.add_argument("--slice-plan", help="plan of the slice, for the top")
    parser.add_argument("--out", required=True, help="folder for plan.tcl and plan.json")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    config = level_settings(design["level"])
    if "slice_master" not in config:
        plan = plan_slice(design, config)
    else:
        if not args.slice_plan:
            sys.exit("floorplan: the top needs the slice's plan")
        plan = plan_top(design, config, json.loads(Path(args.slice_plan).read_text()))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(plan, out / "plan.tcl")
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    print(f"floorplan: {plan['level']} die {plan['die'][2]} x {plan['die'][3]} um, "
          f"{len(plan['macros'])} macros, {len(plan['pins'])} pins, strap pitch {plan['strap_pitch']} um")


if __name__ == "__main__":
    main()
