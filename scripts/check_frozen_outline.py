#!/usr/bin/env python3
# ============================================================================
# check_frozen_outline.py
# Die and pins of a level held to a release
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

SCRIPT = "scripts/check_frozen_outline.py"
COLUMNS = ["record", "name", "layer", "x", "y", "orient", "xl", "yl", "xh", "yh"]
PLACEMENTS = {"FIXED", "PLACED", "COVER"}
REPOSITORY = Path(__file__).resolve().parent.parent


class Unreadable(Exception):
    pass


def natural(text):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", str(text))]


def row_order(row):
    return [(0, value) if isinstance(value, int) else (1, natural(value)) for value in row]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def points(tokens, start):
    """Points of the form ( x y ) from start on, and the index after them."""
    found = []
    index = start
    while index + 3 < len(tokens) and tokens[index] == "(" and tokens[index + 3] == ")":
        found.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return found, index


def read_ports(name, tokens):
    """Each port of one pin as its placement and its shapes."""
    ports = [{"place": None, "shapes": []}]
    index = 0
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            index += 1
            continue
        keyword = tokens[index + 1]
        index += 2
        if keyword == "PORT":
            if ports[-1]["place"] or ports[-1]["shapes"]:
                ports.append({"place": None, "shapes": []})
        elif keyword == "LAYER":
            layer = tokens[index]
            while index < len(tokens) and tokens[index] != "(":
                index += 1
            corners, index = points(tokens, index)
            if len(corners) != 2:
                raise Unreadable(f"pin {name}: a shape on {layer} without two corners")
            (x0, y0), (x1, y1) = corners
            ports[-1]["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in ("POLYGON", "VIA"):
            raise Unreadable(f"pin {name}: {keyword} shapes are not read by this check")
        elif keyword in PLACEMENTS:
            place, index = points(tokens, index)
            if len(place) != 1 or index == len(tokens):
                raise Unreadable(f"pin {name}: {keyword} without a position and orientation")
            ports[-1]["place"] = (place[0][0], place[0][1], tokens[index])
            index += 1
    return ports


def read_def(path):
    """Design name, units, die box and the shape rows of every pin."""
    design = units = die = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is not None:
                if words[:2] == ["END", "PINS"]:
                    break
                section.extend(words)
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners, _ = points(words, 1)
                if len(corners) != 2:
                    raise Unreadable(f"DIEAREA of {len(corners)} points, where a rectangle is expected")
                die = (*corners[0], *corners[1])
            elif words[0] == "PINS":
                section = []
    if design is None or units is None or die is None:
        raise Unreadable("DESIGN, UNITS or DIEAREA is missing")
    if section is None:
        raise Unreadable("no PINS section")

    pins = {}
    statement = []
    for token in section:
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "-":
            name = statement[1]
            rows = []
            for port in read_ports(name, statement[2:]):
                x, y, orient = port["place"] or ("-", "-", "-")
                for layer, *box in port["shapes"] or [("-", "-", "-", "-", "-")]:
                    rows.append((layer, x, y, orient, *box))
            pins[name] = Counter(rows)
        statement = []
    return design, units, die, pins


# ----------------------------------------------------------------------------
# Reference table
# ----------------------------------------------------------------------------

def shown_path(path, source):
    """The DEF's path as the header names it, never a machine's own folder."""
    absolute = Path(os.path.abspath(path))
    if absolute.is_relative_to(REPOSITORY):
        return str(absolute.relative_to(REPOSITORY))
    return f"<{source} build>/" + "/".join(absolute.parts[-3:])


def write_table(table, path, source):
    design, units, die, pins = read_def(path)
    digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
    named = shown_path(path, source)
    blank = ["-"] * (len(COLUMNS) - 2)
    lines = [
        f"# Generated by {SCRIPT} from {named} ({source}, sha256 {digest}).",
        f"# Regenerate with: python3 {SCRIPT} --write --source '{source}' {table} {named}",
        "# Coordinates are in DEF units, and each shape is relative to its pin's placed position.",
        "\t".join(COLUMNS),
        "\t".join(["source", source, *blank]),
        "\t".join(["units", str(units), *blank]),
        "\t".join(["die", design, "-", "-", "-", "-", *map(str, die)]),
    ]
    for name in sorted(pins, key=natural):
        for row in sorted(pins[name].elements(), key=row_order):
            lines.append("\t".join(["pin", name, *map(str, row)]))
    Path(table).parent.mkdir(parents=True, exist_ok=True)
    Path(table).write_text("\n".join(lines) + "\n")
    print(f"check_frozen_outline: {table} written with {len(pins)} pins of {design}")


def number(text):
    return text if text == "-" else int(text)


def read_table(path):
    source = units = design = die = None
    pins = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            raise Unreadable(f"{path}: row of {len(fields)} fields: {line}")
        record, name, layer, x, y, orient, *box = fields
        if record == "source":
            source = name
        elif record == "units":
            units = int(name)
        elif record == "die":
            design, die = name, tuple(int(value) for value in box)
        elif record == "pin":
            row = (layer, number(x), number(y), orient, *map(number, box))
            pins.setdefault(name, Counter())[row] += 1
        else:
            raise Unreadable(f"{path}: unknown record {record}")
    if None in (source, units, design, die):
        raise Unreadable(f"{path}: source, units or die row is missing")
    return source, units, design, die, pins


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def microns(value, units):
    return "-" if value == "-" else f"{value / units:.3f}"


def trimmed(value, units):
    return microns(value, units).rstrip("0").rstrip(".")


def box_size(box, units):
    width = trimmed(box[2] - box[0], units)
    height = trimmed(box[3] - box[1], units)
    return f"{width} x {height} um at ({trimmed(box[0], units)}, {trimmed(box[1], units)})"


def describe(row, units):
    layer, x, y, orient, *box = row
    corners = " ".join(microns(value, units) for value in box)
    return f"{layer} at ({microns(x, units)}, {microns(y, units)}) {orient} box ({corners}) um"


def pin_change(old, new, units):
    """What changed between two shape rows of one pin, in words."""
    changes = []
    if old[0] != new[0]:
        changes.append(f"is on {new[0]}, was {old[0]}")
    if old[1:3] != new[1:3]:
        if "-" in old[1:3] + new[1:3]:
            changes.append(f"is placed at ({microns(new[1], units)}, {microns(new[2], units)}), "
                           f"was ({microns(old[1], units)}, {microns(old[2], units)}) um")
        else:
            changes.append(f"moved by ({microns(new[1] - old[1], units)}, {microns(new[2] - old[2], units)}) um "
                           f"to ({microns(new[1], units)}, {microns(new[2], units)}) um")
    if old[3] != new[3]:
        changes.append(f"has orientation {new[3]}, was {old[3]}")
    if old[4:] != new[4:]:
        was = " ".join(microns(value, units) for value in old[4:])
        now = " ".join(microns(value, units) for value in new[4:])
        changes.append(f"has shape ({now}) um, was ({was}) um")
    return ", ".join(changes)


def compare(reference, layout, units):
    failures = []
    for name in sorted(set(reference) | set(layout), key=natural):
        if name not in layout:
            failures.append(f"pin {name} is missing")
            continue
        if name not in reference:
            failures.append(f"pin {name} is added")
            continue
        missing = list((reference[name] - layout[name]).elements())
        added = list((layout[name] - reference[name]).elements())
        if not missing and not added:
            continue
        if len(missing) == 1 and len(added) == 1:
            failures.append(f"pin {name} {pin_change(missing[0], added[0], units)}")
            continue
        total = sum(reference[name].values())
        message = f"pin {name} lost {len(missing)} of its {total} shapes and gained {len(added)}"
        if missing:
            message += f", first lost {describe(sorted(missing, key=row_order)[0], units)}"
        if added:
            message += f", first gained {describe(sorted(added, key=row_order)[0], units)}"
        failures.append(message)
    return failures


def check(table, path):
    source, units, design, die, reference = read_table(table)
    layout_design, layout_units, layout_die, layout = read_def(path)
    if layout_design != design:
        return [f"{path} holds {layout_design}, the table {design}"], design, die, units, source, 0
    if layout_units != units:
        return [f"{path} has {layout_units} DEF units per um, the table {units}"], design, die, units, source, 0

    failures = []
    if layout_die != die:
        failures.append(f"die is {box_size(layout_die, units)}, {source} has {box_size(die, units)}")
    failures += compare(reference, layout, units)
    return failures, design, die, units, source, len(reference)


# ----------------------------------------------------------------------------
# Outline of the settings, before a freeze
# ----------------------------------------------------------------------------

def settings_plan(level, build):
    """The plan that a level's flow settings give, from the objects that its
    floorplan stage found, with a top's slice planned from its own settings."""
    sys.path.insert(0, str(REPOSITORY / "flow"))
    import floorplan
    config = floorplan.level_settings(level)
    objects_file = Path(build) / level / "floorplan" / "design.json"
    if not objects_file.is_file():
        raise Unreadable(f"{objects_file} is missing")
    objects = json.loads(objects_file.read_text())
    if "slice_master" in config:
        slice_plan, _ = settings_plan(config["slice_master"], build)
        return floorplan.plan_top(objects, config, slice_plan), config
    return floorplan.plan_slice(objects, config), config


def pin_box(rows):
    """The one shape of a signal pin, placed, in DEF units."""
    shapes = [row for row in rows.elements() if row[1] != "-" and row[4] != "-"]
    if len(shapes) != 1:
        return None, None
    layer, x, y, _, xl, yl, xh, yh = shapes[0]
    return layer, (x + xl, y + yl, x + xh, y + yh)


def check_settings(level, build, path):
    """The DEF's die and signal pins against the plan of the settings."""
    plan, config = settings_plan(level, build)
    design, units, die, pins = read_def(path)
    if design != level:
        return [f"{path} holds {design}, not {level}"], plan, config, units
    failures = []
    planned = tuple(round(value * units) for value in plan["die"])
    if die != planned:
        failures.append(f"die is {box_size(die, units)}, the settings give {box_size(planned, units)}")
    edges = {"west": (0, 1), "south": (1, 0), "east": (2, 1), "north": (3, 0)}
    for pin in plan["pins"]:
        if pin["name"] not in pins:
            failures.append(f"pin {pin['name']} is missing")
            continue
        layer, box = pin_box(pins[pin["name"]])
        if box is None:
            failures.append(f"pin {pin['name']} has other than one placed shape")
            continue
        side, along = edges[pin["edge"]]
        centre = (box[along] + box[along + 2]) / 2
        wanted = round((pin["y"] if along else pin["x"]) * units)
        if layer != pin["layer"] or box[side] != die[side] or abs(centre - wanted) > 1:
            failures.append(f"pin {pin['name']} is {describe(next(iter(pins[pin['name']])), units)}, the "
                            f"settings place it on {pin['layer']} on the {pin['edge']} edge at "
                            f"{microns(wanted, units)} um")
    supplies = {config.get("supply_net"), config.get("ground_net")}
    added = sorted((name for name in pins if name not in {pin["name"] for pin in plan["pins"]}
                    and name not in supplies), key=natural)
    failures += [f"pin {name} is added" for name in added]
    return failures, plan, config, units


def report_settings(level, build, table, path):
    print(f"check_frozen_outline: {level} is not frozen, since {table} does not exist. Its final DEF is "
          "held to the outline and pins that its flow settings give.")
    failures, plan, config, units = check_settings(level, build, path)
    for failure in failures:
        print(f"FAIL {level}: {failure}")
    width, height = plan["die"][2] - plan["die"][0], plan["die"][3] - plan["die"][1]
    if config.get("band_height") not in (None, []):
        basis = f"the band height of {config['band_height']} um set in its settings"
    elif "slice_master" in config:
        basis = f"its slice's plan and its synthesized area of {plan['synthesized_cell_area']:.0f} um2"
    else:
        basis = (f"a band height of {plan['band_height']:.2f} um from its synthesized area of "
                 f"{plan['synthesized_cell_area']:.0f} um2, since its settings fix none")
    print(f"check_frozen_outline: the settings give {level} a die of {width:.2f} x {height:.2f} um "
          f"({width * height / 1e6:.3f} mm2) with {len(plan['pins'])} signal pins, from {basis}")
    if failures:
        places = "1 place" if len(failures) == 1 else f"{len(failures)} places"
        print(f"check_frozen_outline: {level} differs from its settings in {places}; not frozen")
        return 1
    print(f"check_frozen_outline: {level} die and pins as its settings give them; not frozen")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Die and pins of a level's DEF against a reference table")
    parser.add_argument("table", help="reference table (TSV)")
    parser.add_argument("def_file", metavar="def", help="final DEF of the level")
    parser.add_argument("--write", action="store_true", help="write the table from the DEF instead of checking")
    parser.add_argument("--source", default="release 1.2", help="what the DEF of --write is, as messages name it")
    parser.add_argument("--settings", metavar="LEVEL",
                        help="a level not yet frozen: with no table, hold the DEF to the outline of its settings")
    parser.add_argument("--build", default="build", help="build folder of the floorplan objects, for --settings")
    args = parser.parse_args()

    try:
        if not Path(args.def_file).is_file():
            raise Unreadable(f"{args.def_file} is missing")
        if args.write:
            write_table(args.table, args.def_file, args.source)
            return 0
        if args.settings and not Path(args.table).is_file():
            return report_settings(args.settings, args.build, args.table, args.def_file)
        if not Path(args.table).is_file():
            raise Unreadable(f"{args.table} is missing")
        failures, design, die, units, source, count = check(args.table, args.def_file)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"FAIL check_frozen_outline: {error}")
        return 1

    for failure in failures:
        print(f"FAIL {design}: {failure}")
    if failures:
        places = "1 place" if len(failures) == 1 else f"{len(failures)} places"
        print(f"check_frozen_outline: {design} differs from {source} in {places}")
        return 1
    width = trimmed(die[2] - die[0], units)
    height = trimmed(die[3] - die[1], units)
    print(f"check_frozen_outline: {design} die {width} x {height} um and {count} pins as in {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
