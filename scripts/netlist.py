# ============================================================================
# netlist.py
# Structural Verilog and LEF pin readers
# ============================================================================

import os
import re
from pathlib import Path

PIN = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
INSTANCE = re.compile(r"^(\\\S+|[\w$]+)\s+(#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def platform_lefs(sram_cell="RM_IHPSG13_1P_2048x64_c2_bm_bist"):
    """The flow platform's cell and SRAM LEFs, which sign-off also reads."""
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    return [folder / "sg13g2_stdcell.lef", folder / f"{sram_cell}.lef"]


def plain(name):
    """Net or instance name without the escape and its closing blank."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def lef_classes(paths):
    """Class words of every LEF macro, such as CORE or CORE SPACER."""
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                classes.setdefault(macro, words[1:])
    return classes


def lef_pins(paths):
    """Signal pin directions of every LEF macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                macros[macro] = {}
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                macros[macro][pin] = words[1].lower()
            elif macro and pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                macros[macro].pop(pin, None)
                pin = None
    return macros


def read_verilog(paths):
    """Modules of structural netlists: ports, instances and plain assigns."""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            module = {"ports": {}, "instances": [], "assigns": []}
            modules[match.group(1)] = module
            header, _, body = match.group(2).partition(";")
            for statement in body.split(";"):
                statement = statement.strip()
                words = statement.split(None, 1)
                if not words:
                    continue
                if words[0] in ("input", "output", "inout"):
                    names = re.sub(r"^(wire|reg|logic)\s+|\[[^\]]*\]", " ", words[1]).split(",")
                    for name in names:
                        module["ports"][plain(name)] = words[0]
                elif words[0] == "assign":
                    left, _, right = words[1].partition("=")
                    module["assigns"].append((plain(left), plain(right)))
                elif words[0] not in KEYWORDS:
                    instance = INSTANCE.match(statement)
                    if instance is None:
                        raise ValueError(f"{path}: statement not understood: {statement[:120]}")
                    pins = {pin: plain(net) for pin, net in PIN.findall(instance.group(4))}
                    module["instances"].append({"master": plain(instance.group(1)),
                                                "name": plain(instance.group(3)), "pins": pins})
    return modules


def drivers(module, masters):
    """Net to its driver: ("pin", instance, pin), ("port", name) or ("net", other net)."""
    driven = {name: ("port", name) for name, direction in module["ports"].items() if direction == "input"}
    for left, right in module["assigns"]:
        driven[left] = ("net", right)
    for instance in module["instances"]:
        directions = masters.get(instance["master"], {})
        for pin, net in instance["pins"].items():
            if directions.get(pin) == "output" and net:
                driven[net] = ("pin", instance, pin)
    return driven


class Design:
    """Netlists of several levels, linked under a top module."""

    def __init__(self, netlists, lefs, top):
        self.modules = read_verilog(netlists)
        if top not in self.modules:
            raise ValueError(f"no module {top} in {' '.join(map(str, netlists))}")
        self.top = top
        self.masters = lef_pins(lefs)
        self.masters.update({name: module["ports"] for name, module in self.modules.items()})
        unknown = {i["master"] for m in self.modules.values() for i in m["instances"]} - set(self.masters)
        if unknown:
            raise ValueError("cells with no LEF view: " + " ".join(sorted(unknown)[:5]))
        self._drivers = {}

    def leaves(self, module_name=None, parents=()):
        """Every cell below the top, with the hierarchy above it."""
        module_name = module_name or self.top
        for instance in self.modules[module_name]["instances"]:
            if instance["master"] in self.modules:
                yield from self.leaves(instance["master"], parents + ((module_name, instance),))
            else:
                yield module_name, instance, parents

    def clock_source(self, module_name, net, parents, gates=None):
        """Follow a clock net back through buffers to a gate, ("gate", path),
        or to a top port, ("port", name). Given a list as gates, it goes on
        through each gate's clock input, appends each gate's path to the list
        on the way, and returns what lies beyond the last one."""
        for _ in range(500):
            path = "/".join(instance["name"] for _, instance in parents)
            if module_name not in self._drivers:
                self._drivers[module_name] = drivers(self.modules[module_name], self.masters)
            source = self._drivers[module_name].get(net)
            if source is None:
                return ("undriven", f"{path}/{net}")
            if source[0] == "net":
                net = source[1]
            elif source[0] == "port" and not parents:
                return ("port", net)
            elif source[0] == "port":
                module_name, instance = parents[-1]
                parents = parents[:-1]
                net = instance["pins"].get(source[1], "")
            else:
                instance = source[1]
                pins = self.masters[instance["master"]]
                inputs = [pin for pin, direction in pins.items() if direction == "input"]
                if "GCLK" in pins and gates is None:
                    return ("gate", "/".join(filter(None, [path, instance["name"]])))
                if "GCLK" in pins:
                    gates.append("/".join(filter(None, [path, instance["name"]])))
                    net = instance["pins"].get("CLK", "")
                    continue
                if len(inputs) != 1 or len(pins) != 2:
                    return ("other", f"{instance['master']} {path}/{instance['name']}")
                net = instance["pins"].get(inputs[0], "")
        return ("other", f"no end at {net}")
