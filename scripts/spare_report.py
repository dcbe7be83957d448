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
from collections import Counter, defaultdict, deque
from pathlib import Path

import check_floorplan
import netlist

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402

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
    """Components with their placement, ports with their place, and nets with
    their connections."""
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

    ports = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        head = re.match(r"\s*-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if head and place:
            ports[head.group(1).replace("\\", "")] = (float(place.group(1)) / scale, float(place.group(2)) / scale)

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
    return design.group(1), components, ports, nets


def read_used(path):
    """Spare names from the first column, less a header and comment lines."""
    names = []
    for line in Path(path).read_text().splitlines():
        name = line.split("\t")[0].strip()
        if name and not name.startswith("#") and not (name == "spare" and not names):
            names.append(name.replace("\\", ""))
    return names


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


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def group_kind(masters, kinds):
    found = Counter(masters)
    for kind, cells in kinds.items():
        if found == Counter(cells):
            return kind
    return "other"


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

BUFFER = re.compile(r"sg13g2_(?:(?:clk)?buf_\d+|dlygate4sd\d_\d+)$")
INVERTER = re.compile(r"sg13g2_(?:clk)?inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
TRUNK_HOP = re.compile(r"trunk_hop_(\d+)$")
TRUNK_TAP = re.compile(r"trunk_tap_\d+$")


def clock_path(master):
    """Input and output pin of a cell that passes a clock on, and whether it
    inverts."""
    if BUFFER.match(master):
        return "A", "X", False
    if INVERTER.match(master):
        return "A", "Y", True
    if CLOCK_GATE.match(master):
        return "CLK", "GCLK", False
    return None


def clock_trees(port, components, nets, pin_net):
    """Every net that the clock port reaches through buffers, inverters and
    clock gates. A net's region is None in the level's own logic and the
    channel's number behind that channel's trunk hop. On a level with trunk
    taps only the nets below a tap belong to a tree, and the rest is trunk."""
    start = pin_net.get(("PIN", port))
    if start is None:
        return {}
    has_taps = any(TRUNK_TAP.match(name) for name in components)
    trees = {start: {"driver": None, "inverted": False, "gate": None, "region": None, "tree": not has_taps}}
    queue = deque([start])
    while queue:
        net = queue.popleft()
        here = trees[net]
        for component, pin in nets.get(net, []):
            master = components.get(component, {}).get("master", "")
            path = clock_path(master)
            output = pin_net.get((component, path[1])) if path and pin == path[0] else None
            if output is None or output in trees:
                continue
            hop = TRUNK_HOP.match(component)
            trees[output] = {"driver": component, "inverted": here["inverted"] != path[2],
                             "gate": component if CLOCK_GATE.match(master) else here["gate"],
                             "region": int(hop.group(1)) if hop else here["region"],
                             "tree": here["tree"] or bool(TRUNK_TAP.match(component))}
            queue.append(output)
    return trees


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cell groups, their tie-offs and their reach on one level")
    parser.add_argument("def_file", help="placed or final DEF of one level")
    parser.add_argument("--max-distance", type=float, default=150.0,
                        help="largest distance in um from a standard cell to its nearest group")
    parser.add_argument("--plan", help="floorplan plan.json whose spare groups the layout must hold")
    parser.add_argument("--used", help="table of the spares that a metal change wired in, names in its first column")
    args = parser.parse_args()

    level = "?"
    failures = defaultdict(list)

    def stop(message):
        print(f"spare_report: FAIL {level}: {message}")
        sys.exit(1)

    for path in [Path(args.def_file)] + [Path(name) for name in (args.plan, args.used) if name]:
        if not path.is_file():
            stop(f"missing input {path}")
    try:
        level, components, ports, nets = read_def(args.def_file)
    except ValueError as error:
        stop(str(error))
    try:
        config = floorplan.level_settings(level)
    except OSError:
        stop(f"no flow settings for {level}")
    lefs = netlist.platform_lefs(config.get("sram_cell", "RM_IHPSG13_1P_2048x64_c2_bm_bist"))
    for path in lefs:
        if not path.is_file():
            stop(f"missing input {path}")
    for key in ("spare_full", "spare_small", "spare_gates", "spare_tie", "spare_tie_fanout", "clock_port",
                "channel_max"):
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

    # Spares that a metal change wired in
    used = set()
    for name in (read_used(args.used) if args.used else []):
        if name in spares:
            used.add(name)
        elif name in components:
            failures["used name"].append(f"used spare {name} is no spare cell")
        else:
            failures["used name"].append(f"used spare {name} is not in the layout")
    if args.used and not used and "used name" not in failures:
        failures["used name"].append(f"{args.used} names no spare")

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
    tie_nets = {pin_net.get((name, "L_LO")) for name in spares if spares[name]["master"] == tie_master} - {None}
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
        left = [name for name in logic if name not in used]
        free_ties = [name for name in ties if name not in used]
        row = {"group": group, "kind": kind, "cells": len(left), "ties": len(free_ties),
               "used": len(members) - len(left) - len(free_ties), "centre": None}
        if corners:
            bounds = (min(b[0] for b in corners), min(b[1] for b in corners),
                      max(b[2] for b in corners), max(b[3] for b in corners))
            row.update(centre=centre(bounds), size=(bounds[2] - bounds[0], bounds[3] - bounds[1]))
        rows.append(row)

        for tie in free_ties:
            net = pin_net.get((tie, "L_LO"))
            loads = [(c, p) for c, p in nets.get(net, []) if (c, p) != (tie, "L_LO")] if net else []
            if len(loads) > fanout:
                failures["fanout"].append(f"tie net {net} has {len(loads)} loads, above {fanout}")
            strangers = [f"{c}/{p}" for c, p in loads if c == "PIN" or c not in spares]
            if strangers:
                failures["foreign load"].append(f"tie net {net} drives {strangers[0]}, which is no spare")

        for name in left:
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

        # A used spare must have left every tie net and drive a load
        for name in sorted(set(members) & used):
            tied, driving = [], False
            for pin, direction in sorted(cells[spares[name]["master"]]["pins"].items()):
                net = pin_net.get((name, pin))
                if direction == "input" and net is None:
                    failures["used input"].append(f"used spare input {name}/{pin} is on no net")
                elif direction == "input" and net in tie_nets:
                    tied.append(f"{pin} on {net}")
                elif direction == "input" and len(nets[net]) < 2:
                    failures["used input"].append(f"used spare input {name}/{pin} is alone on {net}")
                elif direction == "output" and net and len(nets[net]) > 1:
                    driving = True
            if tied or not driving:
                failures["used tied"].append(f"used spare {name} is still tied off: "
                                             + ", ".join(tied + ([] if driving else ["no output connected"])))

    # Plan
    plan = json.loads(Path(args.plan).read_text()) if args.plan else {}
    if args.plan:
        planned = {g["name"]: g for g in plan.get("spares", [])}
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

    # Clock nets that a spare flop may take. In the logic of a level these
    # are the leaf nets of its trees and the nets one level up, which feed
    # the flop through its group's buffer. A channel's flops take the output
    # net of one of its trunk taps, past the pads and repeaters ahead of it,
    # or the net into that tap through the group's buffer.
    # Where the leaf cells are inverters the net one level up carries the
    # inverted clock, so the group's inverter takes the buffer's place.
    trees = clock_trees(config["clock_port"], components, nets, pin_net)

    def loads_of(net):
        return [(c, p) for c, p in nets.get(net, []) if c in components
                and cells.get(components[c]["master"], {}).get("pins", {}).get(p) == "input"]

    def passes_clock(component, pin):
        path = clock_path(components[component]["master"])
        return path is not None and path[0] == pin

    def sinks_of(net):
        return [(c, p) for c, p in loads_of(net)
                if not passes_clock(c, p) and "antenna" not in components[c]["master"]]

    leaf_cells = {tree["driver"] for net, tree in trees.items() if tree["tree"] and tree["driver"]
                  and clock_path(components[tree["driver"]]["master"])[1] != "GCLK" and sinks_of(net)}
    tap_outputs = {net for net, tree in trees.items() if tree["driver"] and TRUNK_TAP.match(tree["driver"])}

    allowed = []
    for net, tree in trees.items():
        loads = loads_of(net)
        if not tree["tree"] or not tree["driver"] or not loads or len(loads) >= fanout:
            continue
        if tree["region"] is not None:
            kind = "tap" if net in tap_outputs and not tree["inverted"] else None
        elif sinks_of(net):
            kind = "leaf" if not tree["inverted"] else None
        elif any(c in leaf_cells for c, _ in loads):
            kind = "above leaf"
        else:
            kind = None
        points = [centre(box(components[c], cells)) for c, _ in nets[net]
                  if c in components and components[c]["x"] is not None and components[c]["master"] in cells]
        if kind and points:
            allowed.append({"net": net, "kind": kind, "region": tree["region"], "points": points,
                            "gate": tree["gate"] or "ungated",
                            "through": "-" if kind != "above leaf" else "inverter" if tree["inverted"] else "buffer"})

    # In a channel the net ahead of a tap also serves, through the group's
    # buffer, which then stands as a tap of its own beside it.
    for tap in sorted(name for name in components if TRUNK_TAP.match(name)):
        path = clock_path(components[tap]["master"])
        net = pin_net.get((tap, path[0])) if path else None
        tree = trees.get(net)
        if tree is None or tree["region"] is None:
            continue
        loads = loads_of(net)
        points = [centre(box(components[c], cells)) for c, _ in nets[net]
                  if c in components and components[c]["x"] is not None and components[c]["master"] in cells]
        if loads and len(loads) < fanout and points:
            allowed.append({"net": net, "kind": "above tap", "region": tree["region"], "points": points,
                            "gate": tree["gate"] or "ungated",
                            "through": "inverter" if tree["inverted"] else "buffer"})

    # Channels by the plan, or else around each trunk hop as wide as the
    # specification's widest channel
    if args.plan:
        channels = [tuple(channel) for channel in plan.get("channels", [])]
    else:
        hops = sorted((int(TRUNK_HOP.match(name).group(1)), name) for name in components
                      if TRUNK_HOP.match(name) and components[name]["x"] is not None)
        half = float(config["channel_max"]) / 2
        channels = [(x - half, x + half) for x in (centre(box(components[name], cells))[0] for _, name in hops)]

    def channel_of(point):
        for index, (west, east) in enumerate(channels):
            if west <= point[0] <= east:
                return index
        return None

    for row in rows:
        members = groups[row["group"]]
        if row["centre"] and any({"CLK", "Q"} <= set(cells[spares[n]["master"]]["pins"])
                                 for n in members if n not in used):
            region = channel_of(row["centre"])
            nearest = min(((math.dist(row["centre"], point), item) for item in allowed if item["region"] == region
                           for point in item["points"]), key=lambda pair: pair[0], default=(math.inf, None))
            row["clock"] = nearest[0]
            row["clock_net"] = nearest[1]
            wanted = (f"trunk tap net or tap input of channel {region}" if region is not None
                      else "leaf or above-leaf clock net")
            if nearest[1] is None:
                failures["clock"].append(f"{row['group']} has no {wanted} with a free load")
            elif row["clock"] > args.max_distance:
                failures["clock"].append(f"{row['group']} is {row['clock']:.1f} um from {nearest[1]['net']}, "
                                         f"its nearest {wanted} with a free load, above {args.max_distance:g} um")

    # Reach of the groups over every other standard cell
    centres = [row["centre"] for row in rows if row["centre"] and (row["cells"] or not row["used"])]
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
    used_column = f" {'Used':>4}" if args.used else ""
    print(f"{'Group':<24} {'Kind':<6} {'Cells':>5} {'Ties':>4}{used_column} {'Centre x':>10} {'Centre y':>10} "
          f"{'Width':>7} {'Height':>7}{plan_column}  {'Net kind':<10} {'Through':<8} {'Gate':<38} Net")
    for row in rows:
        extra = ""
        if args.plan:
            extra = f" {row['from_plan']:>10.1f}" if "from_plan" in row else f" {'-':>10}"
        extra += f" {row['clock']:>7.1f}" if "clock" in row else f" {'-':>7}"
        found = row.get("clock_net")
        extra += (f"  {found['kind']:<10} {found['through']:<8} {found['gate']:<38} {found['net']}" if found
                  else f"  {'-':<10} {'-':<8} {'-':<38} -")
        place = (f"{row['centre'][0]:>10.2f} {row['centre'][1]:>10.2f} {row['size'][0]:>7.2f} {row['size'][1]:>7.2f}"
                 if row["centre"] else f"{'-':>10} {'-':>10} {'-':>7} {'-':>7}")
        count = f" {row['used']:>4}" if args.used else ""
        print(f"{row['group']:<24} {row['kind']:<6} {row['cells']:>5} {row['ties']:>4}{count} {place}{extra}")
    print()
    if not args.used:
        print(f"{'Spare cell':<24} {'Count':>5}")
        for master, count in sorted(Counter(c["master"] for c in spares.values()).items()):
            print(f"{master:<24} {count:>5}")
        print()
    else:
        unused_count = Counter(c["master"] for name, c in spares.items() if name not in used)
        used_count = Counter(spares[name]["master"] for name in used)
        print(f"{'Spare cell':<24} {'Left':>5} {'Used':>5}")
        for master in sorted(set(unused_count) | set(used_count)):
            print(f"{master:<24} {unused_count[master]:>5} {used_count[master]:>5}")
        print()

        # What each group with a used spare still holds
        print(f"{'Group':<24} {'Spare cell':<24} {'Left':>5} {'Used':>5}")
        for row in rows:
            if not row["used"]:
                continue
            members = groups[row["group"]]
            unused_count = Counter(spares[name]["master"] for name in members if name not in used)
            used_count = Counter(spares[name]["master"] for name in members if name in used)
            for index, master in enumerate(sorted(set(unused_count) | set(used_count))):
                label = row["group"] if index == 0 else ""
                print(f"{label:<24} {master:<24} {unused_count[master]:>5} {used_count[master]:>5}")
        print()

        # Used spares with the reach of every net on their pins. Distances
        # run centre to centre along x and y, as a route would, and a block
        # without a LEF here is measured from its origin.
        def place_of(component, pin):
            if component == "PIN":
                return ports.get(pin)
            item = components.get(component)
            if item is None or item["x"] is None:
                return None
            if cells.get(item["master"], {}).get("size"):
                return centre(box(item, cells))
            return (item["x"], item["y"])

        print(f"{'Used spare':<24} {'Master':<16} {'x':>9} {'y':>9}  {'Pin':<8} {'Net':<36} {'Pins':>5} "
              f"{'Farthest':>9}  Farthest cell")
        for name in sorted(used):
            spare = spares[name]
            here = place_of(name, None)
            label = (f"{name:<24} {spare['master']:<16} "
                     + (f"{spare['x']:>9.2f} {spare['y']:>9.2f}" if here else f"{'-':>9} {'-':>9}"))
            for pin in sorted(cells[spare["master"]]["pins"]):
                net = pin_net.get((name, pin))
                ends = [(c, p) for c, p in nets.get(net, []) if (c, p) != (name, pin)] if net else []
                reach = [(manhattan(here, there), f"port {p}" if c == "PIN" else c) for c, p in ends
                         if here and c != name and (there := place_of(c, p))]
                far = max(reach) if reach else None
                print(f"{label:<60}  {pin:<8} {net or '-':<36} {len(ends):>5} "
                      + (f"{far[0]:>9.1f}  {far[1]}" if far else f"{'-':>9}  -"))
                label = ""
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
    if args.used:
        print(f"used spares {len(used)} in {sum(1 for row in rows if row['used'])} of {len(rows)} groups, "
              f"unused {len(spares) - len(used)}")

    # Verdict
    labels = {"names": "spare instances misnamed or not standard cells", "status": "spare instances not FIXED",
              "no flop": "groups without a flop", "no tie": "groups without a tie cell",
              "kind": "groups of no planned kind", "fanout": f"tie nets with more than {fanout} loads",
              "foreign load": "tie nets with a load that is no spare",
              "input": "spare inputs not tied by a tie cell of their own group",
              "output": "spare outputs connected", "plan": "differences from the plan",
              "used name": "used spares not found", "used input": "used spare inputs left open",
              "used tied": "used spares still tied off"}
    for key, items in failures.items():
        if len(items) == 1 or key in ("reach", "clock"):
            for item in items:
                print(f"spare_report: FAIL {level}: {item}")
            continue
        examples = "; ".join(items[:EXAMPLES]) + ("; ..." if len(items) > EXAMPLES else "")
        print(f"spare_report: FAIL {level}: {len(items)} {labels[key]}, {examples}")
    if failures:
        sys.exit(1)
    clocked = [row["clock"] for row in rows if "clock" in row]
    print(f"spare_report: PASS {level}: {len(rows)} groups, {len(spares)} spares"
          + (f" ({len(used)} used)" if args.used else "") + ", "
          f"farthest cell {farthest:.1f} um from a group, "
          f"farthest free clock load {max(clocked, default=0.0):.1f} um from a flop's group")


if __name__ == "__main__":
    main()
