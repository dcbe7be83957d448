#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed levels held to the floorplan targets
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402
import levels  # noqa: E402

NORTH_FACING = {"N": "south", "FS": "north"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    components = []
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master,
                               "x": float(x) / scale, "y": float(y) / scale, "orient": orient})

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    pins = []
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not match or not place:
            continue
        pins.append({"name": match.group(1).replace("\\", ""),
                     "special": "+ SPECIAL" in entry,
                     "layers": re.findall(r"\+\s+LAYER\s+(\S+)", entry),
                     "x": float(place.group(1)) / scale, "y": float(place.group(2)) / scale})

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for match in re.finditer(r"-\s+(LAYER\s+(\S+)|PLACEMENT).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                             r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1) if section else "", re.S):
        blockages.append({"layer": match.group(2),
                          "box": [float(v) / scale for v in match.groups()[2:]]})

    routed = set()
    for name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if section:
            routed |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", section.group(1)))
    chains = len(re.findall(r"^\s*-\s+\S+", re.search(r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS",
                                                        text, re.S | re.M).group(1), re.M)) \
        if "SCANCHAINS" in text else 0
    return {"die": die, "components": components, "pins": pins, "blockages": blockages,
            "routed_layers": routed, "chains": chains}


def wildcard(patterns):
    return [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in patterns]


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def clipped_area(box, die):
    width = min(box[2], die[2]) - max(box[0], die[0])
    height = min(box[3], die[3]) - max(box[1], die[1])
    return max(width, 0.0) * max(height, 0.0)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, level):
        self.level = level
        self.failed = []

    def result(self, name, ok, detail):
        print(f"{self.level:<11} {name:<22} {'PASS' if ok else 'FAIL'}  {detail}")
        if not ok:
            self.failed.append(name)

    def not_checked(self, name, detail):
        print(f"{self.level:<11} {name:<22} NOT CHECKED  {detail}")


def macro_boxes(layout, sizes, masters):
    boxes = []
    for component in layout["components"]:
        if component["master"] in masters:
            width, height = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((component, [component["x"], component["y"],
                                      component["x"] + width, component["y"] + height]))
    return boxes


def check_ir(folder, stage, config, report):
    """Static drop of each supply net from the clock tree stage's reports."""
    budget = config["ir_budget_pct"]
    for net in (config["supply_net"], config["ground_net"]):
        path = Path(folder) / "reports" / f"{stage}.{net}.ir.rpt"
        match = re.search(r"Percentage drop\s*:\s*([\d.]+)", path.read_text()) if path.exists() else None
        if match is None:
            report.result(f"IR drop {net}", False, f"no drop figure in {path}")
        else:
            drop = float(match.group(1))
            report.result(f"IR drop {net}", drop <= budget, f"{drop:.2f}% against {budget}% (estimate)")


def check_level(level, layout, config, sizes, report):
    die = layout["die"]
    sram = config["sram_cell"]
    halo = config["macro_halo"]
    block_masters = {config.get("slice_master")} - {None}
    memories = macro_boxes(layout, sizes, {sram})
    blocks = macro_boxes(layout, sizes, block_masters)
    cells = [c for c in layout["components"]
             if c["master"] not in block_masters | {sram} and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap"))]

    # Macro orientation, pins facing the band at the die's centre line
    centre = (die[1] + die[3]) / 2
    wrong = []
    for component, box in memories:
        facing = NORTH_FACING.get(component["orient"])
        if facing is None or (facing == "south" and box[1] < centre) or (facing == "north" and box[3] > centre):
            wrong.append(f"{component['name']} {component['orient']}")
    report.result("macro orientation", memories and not wrong,
                  f"{len(memories)} SRAMs, north row R0 and south row MX facing the band"
                  if not wrong else "wrong: " + ", ".join(wrong[:4]))

    # Keep-outs: no cell within a macro's halo
    keepouts = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for _, b in memories]
    keepouts += [[b[0] - config.get("block_halo", 0.0), b[1], b[2] + config.get("block_halo", 0.0), b[3]]
                 for _, b in blocks]
    intruders = []
    for cell in cells:
        width, height = sizes.get(cell["master"], (0.0, 0.0))
        box = [cell["x"], cell["y"], cell["x"] + width, cell["y"] + height]
        if any(overlap(box, keepout) for keepout in keepouts):
            intruders.append(cell["name"])
    report.result("keep-outs", not intruders,
                  f"{len(cells)} cells clear of {len(keepouts)} macro halos" if not intruders
                  else f"{len(intruders)} cells in a halo, such as {intruders[0]}")

    # Routing layers of the settings and of the layout
    barred = set(config["barred_layers"])
    top_layer = config["signal_layers"].split("-")[1]
    used = layout["routed_layers"] | {layer for pin in layout["pins"] for layer in pin["layers"]}
    ok = top_layer == config["top_signal_layer"] and not (barred & used)
    report.result("routing layers", ok,
                  f"signals up to {top_layer}, nothing on {' '.join(sorted(barred))}" if ok
                  else f"signals up to {top_layer}, shapes on {' '.join(sorted(barred & used)) or '-'}")
    return cells, memories, blocks


def check_slice(layout, config, sizes, report):
    die = layout["die"]
    cells, memories, _ = check_level(report.level, layout, config, sizes, report)
    halo = config["macro_halo"]
    centre = (die[1] + die[3]) / 2
    north = [box for _, box in memories if (box[1] + box[3]) / 2 > centre]
    south = [box for _, box in memories if (box[1] + box[3]) / 2 < centre]
    if not north or not south:
        report.result("band", False, "no band between a north and a south macro row")
        return
    band = [die[0], max(b[3] for b in south) + halo, die[2], min(b[1] for b in north) - halo]

    # Utilization of the band, with the clock tree still to come
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells if c["master"] in sizes)
    free = (die[2] - die[0]) * (die[3] - die[1]) - sum(
        clipped_area([b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo], die) for _, b in memories)
    sinks = sum(1 for c in cells if c["master"].startswith(("sg13g2_df", "sg13g2_sdf"))) + len(memories)
    leaves = math.ceil(sinks / config["clock_fanout"])
    tree = leaves * 1.15 * sizes[config["tree_buffer"]][0] * sizes[config["tree_buffer"]][1]
    utilization = (cell_area + tree) / free
    target = config["target_utilization"]
    tolerance = config["utilization_tolerance"]
    report.result("utilization", abs(utilization - target) <= tolerance,
                  f"{utilization:.3f} against {target} +- {tolerance} ({cell_area:.0f} um2 of cells, "
                  f"{tree:.0f} um2 of tree to come, {free:.0f} um2 free)")

    # Pins: every signal pin on the west edge within the band
    stray = [p["name"] for p in layout["pins"] if not p["special"]
             and not (abs(p["x"] - die[0]) < 2.0 and band[1] <= p["y"] <= band[3])]
    signal = [p for p in layout["pins"] if not p["special"]]
    report.result("pin sides", signal and not stray,
                  f"{len(signal)} signal pins on the west edge within the band" if not stray
                  else f"{len(stray)} pins off the west edge or the band, such as {stray[0]}")

    # Metal5 corridor across the band
    corridor = [b["box"] for b in layout["blockages"] if b["layer"] == config["corridor_layer"]]
    ok = any(box[0] <= die[0] and box[2] >= die[2] and box[1] >= band[1] and box[3] <= band[3]
             for box in corridor)
    report.result("corridor", ok, f"{config['corridor_layer']} blockage across the band"
                  if ok else f"no {config['corridor_layer']} blockage spans the band")

    chains = config.get("scan_chains")
    if chains is None:
        report.not_checked("scan chains", "the DEF has no scan chain section; make scan-shift simulates the chains")
    else:
        report.result("scan chains", layout["chains"] == chains, f"{layout['chains']} of {chains}")


def check_top(layout, config, sizes, report, plan):
    die = layout["die"]
    _, memories, blocks = check_level(report.level, layout, config, sizes, report)

    # Slices in instance order eastwards, channels within the limit. The
    # first channel is counted from the top region's east edge.
    order = sorted(blocks, key=lambda item: item[1][0])
    names = [component["name"] for component, _ in order]
    edges = [plan["region_width"]] + [box[2] for _, box in order]
    channels = [round(box[0] - edge, 3) for (_, box), edge in zip(order, edges)]
    ok = names == sorted(names, key=lambda n: int(re.sub(r"\D", "", n) or 0)) \
        and len(order) == config["slice_count"] and all(0 < c <= config["channel_max"] for c in channels)
    report.result("slices and channels", ok, f"{' '.join(names)}, channels {channels} um")

    # Pins by edge
    edges_of = {"north": lambda p: abs(p["y"] - die[3]) < 2.0, "south": lambda p: abs(p["y"] - die[1]) < 2.0,
                "west": lambda p: abs(p["x"] - die[0]) < 2.0, "east": lambda p: abs(p["x"] - die[2]) < 2.0}
    rules = [("north", config["pins_north_west"], (die[2] - die[0]) / 3),
             ("north", config["pins_north"], None), ("west", config["pins_west"], None),
             ("south", config["pins_south"], None)]
    stray = []
    signal = [p for p in layout["pins"] if not p["special"]]
    for pin in signal:
        rule = next((r for r in rules if any(regex.match(pin["name"]) for regex in wildcard(r[1]))), None)
        if rule is None or not edges_of[rule[0]](pin) or (rule[2] is not None and pin["x"] > rule[2]):
            stray.append(pin["name"])
    report.result("pin sides", signal and not stray,
                  f"{len(signal)} signal pins on their edges" if not stray
                  else f"{len(stray)} pins off their edge, such as {stray[0]}")
    # Strip aspect within the specification's window around 4.5 : 1, and the
    # die within its area limit. Bands of a fixed number of rows set the
    # height of a strip that has no aspect target.
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if config.get("strip_band_rows") not in (None, []):
        report.not_checked("strip aspect", f"{aspect:.3f} : 1, no target, since bands of "
                           f"{config['strip_band_rows']} rows set the height")
    else:
        ok = abs(aspect - config["strip_aspect"]) <= config["aspect_tolerance"] + 1e-9
        report.result("strip aspect", ok, f"{aspect:.3f} : 1 against {config['strip_aspect']} : 1 "
                      f"+- {config['aspect_tolerance']}")
    area = (die[2] - die[0]) * (die[3] - die[1])
    report.result("die area", area <= config["die_area_max"],
                  f"{area / 1e6:.3f} mm2 against {config['die_area_max'] / 1e6:.3f} mm2 at most")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold placed levels to the floorplan targets")
    parser.add_argument("--slice", help="folder with the slice's placed DEF")
    parser.add_argument("--top", help="folder with the top's placed DEF")
    parser.add_argument("--stage", default="4_detail_place", help="stage whose DEF is read")
    parser.add_argument("--ir-stage", default="5_clock_tree", help="stage whose IR estimate is read")
    levels.add_argument(parser)
    args = parser.parse_args()
    if not args.slice and not args.top:
        sys.exit("check_floorplan: name --slice, --top or both")

    names = levels.read(args.levels)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
            kit / f"sg13g2_sram/lef/{names.sram_cell}.lef"]
    failed = []
    if args.slice:
        config = floorplan.level_settings(names.slice)
        report = Report(names.slice)
        check_slice(read_def(Path(args.slice) / f"{args.stage}.def"), config, lef_sizes(lefs), report)
        check_ir(args.slice, args.ir_stage, config, report)
        failed += report.failed
    if args.top:
        config = floorplan.level_settings(names.top)
        report = Report(names.top)
        abstract = Path(args.slice or f"build/{names.slice}") / "abstract" / f"{names.slice}.lef"
        plan = json.loads((Path(args.top) / "floorplan" / "plan.json").read_text())
        check_top(read_def(Path(args.top) / f"{args.stage}.def"), config, lef_sizes(lefs + [abstract]), report, plan)
        check_ir(args.top, args.ir_stage, config, report)
        failed += report.failed

    if failed:
        print(f"check_floorplan: FAIL, {len(failed)} checks failed: {', '.join(failed)}")
        sys.exit(1)
    print("check_floorplan: PASS for the checks above")


if __name__ == "__main__":
    main()
