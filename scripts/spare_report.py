#!/usr/bin/env python3
# ============================================================================
# spare_report.py
# Spare cell groups of one placed level
# ============================================================================

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import check_floorplan
import netlist

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import settings  # noqa: E402

SPARE_NAME = re.compile(r"spare_g(\d{2})_\w+$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")
TURNED = {"E", "W", "FE", "FW"}
EXAMPLES = 3


def leaf(name):
    return name.rsplit("/", 1)[-1]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def lef_cells(paths):
    """Size, class and signal pins of every LEF macro."""
    sizes = check_floorplan.lef_sizes(paths)
    classes = netlist.lef_classes(paths)
    pins = netlist.lef_pins(paths)
    return {macro: {"size": sizes.get(macro), "class": classes.get(macro, []), "pins": pins.get(macro, {})}
            for macro in set(sizes) | set(classes)}


def read_def(path):
    """Components with their placement, and nets with their connections."""
    text = Path(path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (design and units and section):
        raise ValueError(f"{path} has no DESIGN, UNITS or COMPONENTS section")
    scale = float(units.group(1))

    components = {}
    for entry in section.group(2).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        place = PLACEMENT.search(entry)
        status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
        components[head.group(1).replace("\\", "")] = {
            "master": head.group(2), "status": status, "orient": orient or "N",
            "x": float(x) / scale if x is not None else None,
            "y": float(y) / scale if y is not None else None}
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: read {len(components)} components of {section.group(1)} declared")

    # A net's connections stand before its first option, so the routing
    # after it is never read.
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        body = re.split(r"\s\+\s", entry[head.end():], maxsplit=1)[0]
        nets[head.group(1).replace("\\", "")] = [(component.replace("\\", ""), pin)
                                                 for component, pin in CONNECTION.findall(body)]
    return design.group(1), components, nets


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def centre(corners):
    return ((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)


def group_kind(masters, kinds):
    found = Counter(masters)
    for kind, cells in kinds.items():
        if found == Counter(cells):
            return kind
    return "other"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cell groups, their tie-offs and their reach on one level")
    parser.add_argument("def_file", help="placed or final DEF of one level")
    parser.add_argument("--max-distance", type=float, default=150.0,
                        help="largest distance in um from a standard cell to its nearest group")
    parser.add_argument("--plan", help="floorplan plan.json whose spare groups the layout must hold")
    args = parser.parse_args()

    level = "?"
    failures = defaultdict(list)

    def stop(message):
        print(f"spare_report: FAIL {level}: {message}")
        sys.exit(1)

    lefs = netlist.platform_lefs()
    for path in [Path(args.def_file)] + lefs + ([Path(args.plan)] if args.plan else []):
        if not path.is_file():
            stop(f"missing input {path}")
    try:
        level, components, nets = read_def(args.def_file)
    except ValueError as error:
        stop(str(error))
    try:
        config = settings.read(level)
    except OSError:
        stop(f"no flow settings for {level}")
    for key in ("spare_full", "spare_small", "spare_gates", "spare_tie", "spare_tie_fanout"):
        if key not in config:
            stop(f"no {key} in the flow settings")
    tie_master = config["spare_tie"]
    fanout = config["spare_tie_fanout"]
    cells = lef_cells(lefs)

    # Standard cells and spares
    standard = {name: c for name, c in components.items() if c["master"] in cells
                and cells[c["master"]]["class"][:1] == ["CORE"] and "SPACER" not in cells[c["master"]]["class"]
                and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap"))}
    spares = {name: c for name, c in components.items() if leaf(name).startswith("spare_")}
    if not spares:
        stop(f"no spare cell among {len(components)} components")
    groups = defaultdict(list)
    for name in sorted(spares):
        match = SPARE_NAME.match(leaf(name))
        if match is None or name not in standard:
            failures["names"].append(f"{name} ({spares[name]['master']}) is not named spare_gNN_KIND "
                                      "or is no standard cell")
            continue
        groups[name[:len(name) - len(leaf(name))] + f"spare_g{match.group(1)}"].append(name)

    # Placement status. DEF knows no FIRM, so FIXED stands for it.
    for name, component in sorted(spares.items()):
        if component["status"] != "FIXED":
            failures["status"].append(f"{name} is {component['status']}, not FIXED")

    # Pins of every component on a net
    pin_net = {}
    for net, connections in nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    def driver(net):
        for component, pin in nets.get(net, []):
            if component != "PIN" and cells.get(components.get(component, {}).get("master"), {}) \
                    .get("pins", {}).get(pin) == "output":
                return component, pin
        return None

    # Groups, their tie cells and the nets these drive
    rows = []
    for group, members in sorted(groups.items()):
        ties = [name for name in members if spares[name]["master"] == tie_master]
        logic = [name for name in members if name not in ties]
        flops = [name for name in logic if {"CLK", "Q"} <= set(cells[spares[name]["master"]]["pins"])]
        kinds = {kind: config[f"spare_{kind}"] for kind in ("full", "small", "gates")}
        kind = group_kind([spares[name]["master"] for name in logic], kinds)
        if not flops and kind != "gates":
            failures["no flop"].append(f"{group} has no flop")
        if not ties:
            failures["no tie"].append(f"{group} has no tie cell")
        if kind == "other":
            failures["kind"].append(f"{group} is no full, small or gates group: "
                                    + " ".join(sorted(spares[n]["master"] for n in logic)))
        corners = [box(spares[name], cells) for name in members if spares[name]["x"] is not None]
        row = {"group": group, "kind": kind, "cells": len(logic), "ties": len(ties), "centre": None}
        if corners:
            bounds = (min(b[0] for b in corners), min(b[1] for b in corners),
                      max(b[2] for b in corners), max(b[3] for b in corners))
            row.update(centre=centre(bounds), size=(bounds[2] - bounds[0], bounds[3] - bounds[1]))
        rows.append(row)

        for tie in ties:
            net = pin_net.get((tie, "L_LO"))
            loads = [(c, p) for c, p in nets.get(net, []) if (c, p) != (tie, "L_LO")] if net else []
            if len(loads) > fanout:
                failures["fanout"].append(f"tie net {net} has {len(loads)} loads, above {fanout}")
            strangers = [f"{c}/{p}" for c, p in loads if c == "PIN" or c not in spares]
            if strangers:
                failures["foreign load"].append(f"tie net {net} drives {strangers[0]}, which is no spare")

        for name in logic:
            for pin, direction in sorted(cells[spares[name]["master"]]["pins"].items()):
                net = pin_net.get((name, pin))
                if direction == "input":
                    source = driver(net) if net else None
                    if net is None:
                        failures["input"].append(f"spare input {name}/{pin} is on no net")
                    elif source is None or source[0] not in ties:
                        where = f"{source[0]}/{source[1]}" if source else "no cell"
                        failures["input"].append(f"spare input {name}/{pin} on {net} is driven by {where}, "
                                                 f"no tie cell of {group}")
                elif direction == "output" and net and len(nets[net]) > 1:
                    failures["output"].append(f"spare output {name}/{pin} drives net {net}")

    # Plan
    if args.plan:
        planned = {g["name"]: g for g in json.loads(Path(args.plan).read_text()).get("spares", [])}
        if not planned:
            failures["plan"].append(f"{args.plan} plans no spare group")
        found = {row["group"]: row for row in rows}
        for name, group in sorted(planned.items()):
            row = found.get(name)
            if row is None:
                failures["plan"].append(f"planned {name} is missing")
            elif row["kind"] != group.get("kind"):
                failures["plan"].append(f"{name} is {row['kind']}, planned {group.get('kind')}")
            elif row["centre"]:
                row["from_plan"] = math.dist(row["centre"], (group["x"], group["y"]))
        for name in sorted(set(found) - set(planned)):
            failures["plan"].append(f"{name} is not in the plan")

    # Clock nets with a free load within the fanout limit, which a metal
    # change can take for a spare flop through its group's buffer
    clock_use = re.compile(r"\+\s+USE\s+CLOCK\b")
    text = Path(args.def_file).read_text()
    clock_nets = {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)[^;]*?\+\s+USE\s+CLOCK\b",
                                                                   text, re.M | re.S)} if clock_use.search(text) else set()
    free_points = []
    for net in clock_nets:
        connections = [(c, p) for c, p in nets.get(net, []) if c != "PIN" and c in components]
        loads = [(c, p) for c, p in connections
                 if cells.get(components[c]["master"], {}).get("pins", {}).get(p) == "input"]
        if loads and len(loads) < fanout:
            free_points += [centre(box(components[c], cells)) for c, _ in connections
                            if components[c]["x"] is not None and components[c]["master"] in cells]
    for row in rows:
        members = groups[row["group"]]
        if row["centre"] and any({"CLK", "Q"} <= set(cells[spares[n]["master"]]["pins"]) for n in members):
            row["clock"] = min((math.dist(row["centre"], point) for point in free_points), default=math.inf)
            if row["clock"] > args.max_distance:
                failures["clock"].append(f"{row['group']} is {row['clock']:.1f} um from a clock net "
                                         f"with a free load, above {args.max_distance:g} um")

    # Reach of the groups over every other standard cell
    centres = [row["centre"] for row in rows if row["centre"]]
    farthest, farthest_cell = 0.0, None
    unplaced = []
    for name, component in sorted(standard.items()):
        if name in spares:
            continue
        if component["x"] is None:
            unplaced.append(name)
            continue
        point = centre(box(component, cells))
        distance = min(math.dist(point, other) for other in centres) if centres else math.inf
        if distance > farthest:
            farthest, farthest_cell = distance, name
    if unplaced:
        failures["reach"].append(f"unplaced standard cells left out of the reach: {len(unplaced)}, "
                                 f"first {unplaced[0]}")
    if farthest > args.max_distance:
        failures["reach"].append(f"{farthest_cell} is {farthest:.1f} um from the nearest group, "
                                 f"above {args.max_distance:g} um")

    # Tables
    print(f"spare_report: {level}, {args.def_file}")
    print()
    plan_column = f" {'From plan':>10}" if args.plan else ""
    plan_column += f" {'Clock':>7}"
    print(f"{'Group':<24} {'Kind':<6} {'Cells':>5} {'Ties':>4} {'Centre x':>10} {'Centre y':>10} "
          f"{'Width':>7} {'Height':>7}{plan_column}")
    for row in rows:
        extra = ""
        if args.plan:
            extra = f" {row['from_plan']:>10.1f}" if "from_plan" in row else f" {'-':>10}"
        extra += f" {row['clock']:>7.1f}" if "clock" in row else f" {'-':>7}"
        place = (f"{row['centre'][0]:>10.2f} {row['centre'][1]:>10.2f} {row['size'][0]:>7.2f} {row['size'][1]:>7.2f}"
                 if row["centre"] else f"{'-':>10} {'-':>10} {'-':>7} {'-':>7}")
        print(f"{row['group']:<24} {row['kind']:<6} {row['cells']:>5} {row['ties']:>4} {place}{extra}")
    print()
    print(f"{'Spare cell':<24} {'Count':>5}")
    for master, count in sorted(Counter(c["master"] for c in spares.values()).items()):
        print(f"{master:<24} {count:>5}")
    print()

    kinds = Counter(row["kind"] for row in rows)
    share = len(spares) / len(standard) if standard else 0.0
    fill = sum(1 for c in components.values() if c["master"].startswith(("sg13g2_fill", "sg13g2_decap"))
               or "SPACER" in cells.get(c["master"], {}).get("class", []))
    print(f"groups {len(rows)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"spares {len(spares)} of {len(standard)} standard cells ({100 * share:.2f}%), "
          f"left out {fill} fill and decap cells and {len(components) - len(standard) - fill} macros")
    if farthest_cell:
        print(f"farthest cell {farthest_cell} at {farthest:.1f} um from its nearest group "
              f"(at most {args.max_distance:g} um)")

    # Verdict
    labels = {"names": "spare instances misnamed or not standard cells", "status": "spare instances not FIXED",
              "no flop": "groups without a flop", "no tie": "groups without a tie cell",
              "kind": "groups of no planned kind", "fanout": f"tie nets with more than {fanout} loads",
              "foreign load": "tie nets with a load that is no spare",
              "input": "spare inputs not tied by a tie cell of their own group",
              "output": "spare outputs connected", "plan": "differences from the plan",
              "clock": "groups whose flop has no clock net with a free load within reach"}
    for key, items in failures.items():
        if len(items) == 1 or key == "reach":
            for item in items:
                print(f"spare_report: FAIL {level}: {item}")
            continue
        examples = "; ".join(items[:EXAMPLES]) + ("; ..." if len(items) > EXAMPLES else "")
        print(f"spare_report: FAIL {level}: {len(items)} {labels[key]}, {examples}")
    if failures:
        sys.exit(1)
    clocked = [row["clock"] for row in rows if "clock" in row]
    print(f"spare_report: PASS {level}: {len(rows)} groups, {len(spares)} spares, "
          f"farthest cell {farthest:.1f} um from a group, "
          f"farthest free clock load {max(clocked, default=0.0):.1f} um from a flop's group")


if __name__ == "__main__":
    main()
