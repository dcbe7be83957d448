#!/usr/bin/env python3
# ============================================================================
# pin_order.py
# Pin order tables of the top's edges
# ============================================================================

import argparse
import difflib
import fnmatch
import re
import sys
import textwrap
import tomllib
from pathlib import Path

COMMAND = "python3 scripts/pin_order.py --out doc/pin_order.rst"
NEIGHBOURS = {
    "north": "the analog front end",
    "south": "the host subsystem",
    "west": "the chip's clock block",
}


def fail(message):
    print(f"pin_order: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_def(path):
    """Die box in um, and each signal pin with its direction, layer and box."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(layers) != 1 or len(places) != 1:
            fail(f"{name}: one shape and one place expected, {len(layers)} and {len(places)} found")
        layer, *box = layers[0]
        x, y, orientation = places[0]
        if orientation != "N":
            fail(f"{name}: orientation {orientation} is not handled")
        x0, y0, x1, y1 = (int(value) for value in box)
        box = [(int(x) + x0) / units, (int(y) + y0) / units, (int(x) + x1) / units, (int(y) + y1) / units]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
        pins.append({"name": name, "direction": direction, "layer": layer, "box": box})
    return die, pins


def edge_of(box, die):
    if box[3] >= die[3]:
        return "north"
    if box[1] <= die[1]:
        return "south"
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    return None


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def tcl_words(text):
    """Words of one Tcl command, with braces and brackets kept whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def port_patterns(word, variables):
    if word.startswith("$"):
        return variables.get(word[1:], [])
    found = re.fullmatch(r"\[get_ports (.*)\]", word)
    if not found:
        return []
    return found.group(1).strip("{}").split()


def read_sdc(path, ports):
    """Clock, delays, bound and case value of each port, as one mode sets them."""
    variables, edges, result = {}, {}, {}
    numbers = {}

    def value(word):
        word = word.strip("{}")
        return float(numbers.get(word[1:], word) if word.startswith("$") else word)

    def matching(patterns):
        return [port for port in ports
                if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]

    def commands(file):
        for line in Path(file).read_text().splitlines():
            line = line.split(";#")[0].strip()
            if not line or line.startswith("#"):
                continue
            words = tcl_words(line)
            source = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", " ".join(words[1:]))
            if words[0] == "source" and source:
                yield from commands(Path(file).parent / source.group(1))
            elif words[0] != "source":
                yield words

    for words in commands(path):
        command = words[0]
        if command == "set" and len(words) == 3:
            name, text = words[1], words[2]
            arrival = re.fullmatch(r"\[at_mean_arrival (\S+)\]", text)
            if arrival:
                edges[name] = arrival.group(1)
            elif text.startswith("[get_ports"):
                variables[name] = port_patterns(text, variables)
            elif re.fullmatch(r"[\d.]+", text):
                numbers[name] = text
        elif command == "create_clock":
            period = value(words[words.index("-period") + 1])
            name = words[words.index("-name") + 1]
            for port in matching(port_patterns(words[-1], variables)):
                result.setdefault(port, {})["period"] = period
                result[port]["clock"] = name
        elif command in ("set_input_delay", "set_output_delay"):
            clock = None
            for word in words:
                if word.startswith("{*}$"):
                    clock = edges[word[4:]]
            if "-clock" in words:
                clock = words[words.index("-clock") + 1]
            side = "max" if "-max" in words else "min"
            delay = value(words[words.index(f"-{side}") + 1])
            for port in matching(port_patterns(words[-1], variables)):
                result.setdefault(port, {})["clock"] = clock
                result[port][side] = delay
        elif command == "set_max_delay" and "-from" in words:
            bound = value(next(word for word in words[1:] if not word.startswith("-")))
            for port in matching(port_patterns(words[words.index("-from") + 1], variables)):
                result.setdefault(port, {})["bound"] = bound
        elif command == "set_case_analysis":
            for port in matching(port_patterns(words[-1], variables)):
                result.setdefault(port, {})["case"] = words[1]
    return result


def read_config(path):
    """The [[timing.port]] entries of a sign-off file and of the files it includes."""
    config = tomllib.loads(Path(path).read_text())
    entries = config.get("timing", {}).get("port", [])
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        entries += read_config(Path(name))
    return entries


def port_setting(entries, port, key, mode):
    base = port.split("[")[0]
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if key not in entry or mode not in entry.get("modes", [mode]):
            continue
        if any(fnmatch.fnmatchcase(base, name) or fnmatch.fnmatchcase(port, name) for name in names):
            return entry[key]
    return None


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def number(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def delay_text(timing):
    if "period" in timing:
        return f"period {number(timing['period'])}"
    if "case" in timing:
        return f"held at {timing['case']}"
    if "max" in timing:
        return f"{number(timing.get('min', 0.0))} / {number(timing['max'])}"
    if "bound" in timing:
        return f"at most {number(timing['bound'])}"
    return "-"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def edge_rows(pins, edge, func, entries):
    along = 1 if edge in ("west", "east") else 0
    rows = []
    for pin in sorted(pins, key=lambda pin: (pin["box"][along] + pin["box"][along + 2], pin["name"])):
        box = pin["box"]
        timing = func.get(pin["name"], {})
        key = "input_ns" if pin["direction"] == "input" else "output_ns"
        limit = port_setting(entries, pin["name"], key, "func")
        driver = port_setting(entries, pin["name"], "driver", "func")
        load = port_setting(entries, pin["name"], "load_ff", "func")
        if pin["direction"] == "input":
            outside = driver or "-"
        else:
            outside = f"{number(load)} fF" if load is not None else "-"
        rows.append([
            f"``{pin['name']}``",
            {"input": "in", "output": "out"}.get(pin["direction"], pin["direction"]),
            pin["layer"],
            f"{(box[along] + box[along + 2]) / 2:.2f}",
            f"{box[along + 2] - box[along]:.2f}",
            f"``{timing['clock']}``" if timing.get("clock") else "-",
            delay_text(timing),
            f"{number(limit[0])} / {number(limit[1])}" if limit else "-",
            outside,
        ])
    return rows


def shift_sentence(func, shift, names):
    """One sentence on the ports whose shift mode delays differ from func."""
    changed = {}
    for name in names:
        if "period" in shift.get(name, {}) or delay_text(shift.get(name, {})) == delay_text(func.get(name, {})):
            continue
        changed.setdefault(delay_text(shift[name]), []).append(name.split("[")[0])
    if not changed:
        return ""
    periods = sorted({number(timing["period"]) for timing in shift.values() if "period" in timing})
    parts = []
    for text, ports in changed.items():
        unit = "" if text.startswith("held") else " ns"
        parts.append(f"``{'``, ``'.join(dict.fromkeys(ports))}`` {text}{unit}")
    return (f"In the shift mode every clock has a period of {' or '.join(periods)} ns, and these "
            f"pins differ from the functional mode: {'; '.join(parts)}.")


def paragraph(text):
    return textwrap.wrap(text, width=79, break_on_hyphens=False) + [""]


def command_lines(command, width=76):
    """The command in the header, broken between its options."""
    groups = re.split(r" (?=--)", command)
    lines = ["      " + groups[0]]
    for group in groups[1:]:
        if len(lines[-1]) + 1 + len(group) <= width - 2:
            lines[-1] += " " + group
        else:
            lines[-1] += " \\"
            lines.append("        " + group)
    return lines


def document(die, pins, func, shift, entries, top="dtsp_top", command=COMMAND, name="pin_order.rst"):
    width, height = die[2] - die[0], die[3] - die[1]
    title = "Melfort-DTSP Pin Order" if top == "dtsp_top" else f"Melfort-DTSP {top} Pin Order"
    lines = [
        "..",
        "   " + "=" * 75,
        f"   {name}    Generated pin order of the {top} edges",
        "   " + "=" * 75,
        "",
        "   Generated by scripts/pin_order.py from the final top layout, its",
        "   functional and shift constraints and its sign-off settings. Edit the",
        "   script, never this file, and write it again with:",
        "",
        *command_lines(command),
        "",
        "=" * (len(title) + 2),
        title,
        "=" * (len(title) + 2),
        "",
    ]
    layers = {}
    for pin in pins:
        layers.setdefault(pin["layer"], set()).add(edge_of(pin["box"], die))
    placement = [f"on {layer} on the {' and '.join(edge for edge in NEIGHBOURS if edge in edges)} edge{'s' if len(edges) > 1 else ''}"
                 for layer, edges in sorted(layers.items())]
    lines += paragraph(
        f"``{top}`` is a strip of {width:.2f} x {height:.2f} um. Its signal pins lie on the die edge, "
        f"{' and '.join(placement)}. A position is the pin's centre from the die's lower left corner, "
        "and the width is its extent along the edge.")
    lines += paragraph(
        "Port delays count from the mean arrival of the named clock at the block's registers. The delay "
        "column gives the functional constraints as minimum / maximum in ns, and the limit column the "
        "specification's budget. A reset pin has no clock, and only its delay to the registers is bounded. "
        "Inputs are driven by the named cell and every output sees the given load.")
    header = ["Pin", "Dir", "Layer", "{} (um)", "Width (um)", "Clock", "Delay (ns)", "Limit (ns)", "Driver / load"]
    for section, edge in enumerate(("north", "south", "west"), start=1):
        on_edge = [pin for pin in pins if edge_of(pin["box"], die) == edge]
        if not on_edge:
            fail(f"no pin on the {edge} edge")
        title = f"{section} {edge.capitalize()} edge"
        axis = "y" if edge == "west" else "x"
        lines += [title, "=" * len(title), ""]
        order = "from south to north" if axis == "y" else "from west to east"
        if len(on_edge) == 1:
            lines += paragraph(f"The {edge} edge faces {NEIGHBOURS[edge]}. Its one pin is listed below.")
        else:
            lines += paragraph(f"The {edge} edge faces {NEIGHBOURS[edge]}. Its {len(on_edge)} pins are "
                               f"listed below in order of {axis}, {order}.")
        lines += rst_table([column.format(axis) for column in header], edge_rows(on_edge, edge, func, entries))
        lines.append("")
        sentence = shift_sentence(func, shift, [pin["name"] for pin in on_edge])
        if sentence:
            lines += paragraph(sentence)
    others = [pin["name"] for pin in pins if edge_of(pin["box"], die) not in ("north", "south", "west")]
    if others:
        fail(f"pins off the three edges: {' '.join(others)}")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pin order tables of the top's edges")
    parser.add_argument("--def", dest="def_file", default="build/dtsp_top/final/dtsp_top.def",
                        help="final DEF of dtsp_top")
    parser.add_argument("--sdc", default="constraints/dtsp_top.func.sdc", help="functional constraints")
    parser.add_argument("--shift-sdc", default="constraints/dtsp_top.shift.sdc", help="shift constraints")
    parser.add_argument("--config", default="signoff/dtsp_top.toml", help="sign-off settings of the top")
    parser.add_argument("--out", required=True, help="document to write")
    parser.add_argument("--check", metavar="COMMITTED", help="fail where the written document differs from this one")
    args = parser.parse_args()

    for path in (args.def_file, args.sdc, args.shift_sdc, args.config):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    die, pins = read_def(args.def_file)
    names = [pin["name"] for pin in pins]
    func = read_sdc(args.sdc, names)
    shift = read_sdc(args.shift_sdc, names)
    unconstrained = [name for name in names if name not in func]
    if unconstrained:
        fail(f"no constraint on {' '.join(unconstrained)}")

    # Another design's document names its top and the command with its inputs
    top = re.search(r"^DESIGN (\S+) ;", Path(args.def_file).read_text(), re.M).group(1)
    command = COMMAND
    if top != "dtsp_top":
        document_name = Path(args.check or args.out).name
        command = (f"python3 scripts/pin_order.py --def {args.def_file} --sdc {args.sdc} "
                   f"--shift-sdc {args.shift_sdc} --config {args.config} --out {args.check or args.out}")
    else:
        document_name = "pin_order.rst"
    text = document(die, pins, func, shift, read_config(args.config), top, command,
                    document_name).rstrip("\n") + "\n"

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    counts = {edge: sum(edge_of(pin["box"], die) == edge for pin in pins) for edge in NEIGHBOURS}
    print(f"pin_order: {out}: " + ", ".join(f"{count} {edge}" for edge, count in counts.items()))

    if args.check:
        committed = Path(args.check).read_text() if Path(args.check).is_file() else ""
        if committed != text:
            difference = difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                              args.check, str(out), lineterm="", n=0)
            print("\n".join(list(difference)[:40]))
            fail(f"{args.check} differs from the pin order of the final layout; "
                 f"write it again with: {command}")
        print(f"pin_order: {args.check} matches the final layout")


if __name__ == "__main__":
    main()
