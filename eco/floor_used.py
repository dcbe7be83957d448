#!/usr/bin/env python3
# ============================================================================
# floor_used.py
# Spare cell plan of the STATUS.FLOOR_USED metal change
# ============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import lef_pins, platform_lefs, read_verilog  # noqa: E402

FLOOR_OFFSET = 16667 + 64 + 32
FANOUT_LIMIT = 8
VECTORS = 4096
STICKY = ["u_regfile.done_flag", "u_regfile.offset_refused", "u_regfile.start_ignored",
          "u_regfile.profile_cut_flag"]
ANSWER_FLOP = "u_regfile.ack_data[12]"


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def liberty_functions(path):
    """Output pin functions of every cell, as Python expressions on ints."""
    functions = {}
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = text
    return functions


def def_places(path):
    """Instance name to (x, y) in microns, from a DEF's components."""
    places = {}
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def read_spares(path):
    spares = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        pins = dict(field.split("=", 1) for field in fields[5:])
        spares.append({"name": fields[0], "master": fields[1], "x": int(fields[2]), "y": int(fields[3]),
                       "orient": fields[4], "pins": pins})
    return spares


# ----------------------------------------------------------------------------
# Netlist with logic functions
# ----------------------------------------------------------------------------

class Logic:
    def __init__(self, netlist, top, lefs, liberty):
        module = read_verilog([netlist])[top]
        self.directions = lef_pins(lefs)
        self.functions = liberty_functions(liberty)
        self.cells = {cell["name"]: cell for cell in module["instances"]}
        self.driver = {}
        self.loads = {}
        for cell in module["instances"]:
            pins = self.directions.get(cell["master"], {})
            for pin, net in cell["pins"].items():
                if not net:
                    continue
                if pins.get(pin) == "output":
                    self.driver[net] = (cell["name"], pin)
                else:
                    self.loads.setdefault(net, []).append((cell["name"], pin))
        self._support = {}

    def is_state(self, net):
        """A net that a flop, latch, macro or port drives."""
        if net not in self.driver:
            return True
        cell = self.cells[self.driver[net][0]]
        function = self.functions.get(cell["master"], {}).get(self.driver[net][1])
        return function is None or function.startswith("I") or function.startswith("~I")

    def support(self, net, limit=64):
        """State nets that a net depends on, or None past the limit."""
        if net in self._support:
            return self._support[net]
        if self.is_state(net):
            result = frozenset([net])
        else:
            cell_name, pin = self.driver[net]
            cell = self.cells[cell_name]
            result = frozenset()
            for input_pin, input_net in cell["pins"].items():
                if self.directions[cell["master"]].get(input_pin) != "input":
                    continue
                part = self.support(input_net, limit)
                if part is None:
                    result = None
                    break
                result = result | part
                if len(result) > limit:
                    result = None
                    break
        self._support[net] = result
        return result

    def value(self, net, values, mask, memo):
        """Bit-parallel value of a net, with state nets given in values."""
        if net in memo:
            return memo[net]
        if net in values:
            result = values[net]
        else:
            cell_name, pin = self.driver[net]
            cell = self.cells[cell_name]
            function = self.functions[cell["master"]][pin]
            scope = {}
            for input_pin, input_net in cell["pins"].items():
                if self.directions[cell["master"]].get(input_pin) == "input":
                    scope[input_pin] = self.value(input_net, values, mask, memo)
            result = eval(function, {}, scope) & mask
        memo[net] = result
        return result


# ----------------------------------------------------------------------------
# Terms of the change
# ----------------------------------------------------------------------------

def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


SHOT_PERIOD = bus("u_regfile.shot_period", 20)
TRIG_DELAY = bus("u_regfile.trig_delay", 10)
ADDRESS = bus("u_ring_node.address", 16)
PHASE = bus("u_sequencer.phase", 2)
ACCESS = bus("u_regfile.access_state", 2)
START = "u_regfile.start_pulse"
WRITE = "u_ring_node.command[0]"
DATA_12 = "u_ring_node.data[12]"


def draw_vectors(seed):
    """Register values that reach every case of the terms often."""
    generator = random.Random(seed)
    vectors = []
    for index in range(VECTORS):
        trig_delay = generator.randrange(1024)
        floor = trig_delay + FLOOR_OFFSET
        kind = index % 4
        if kind == 0:
            shot_period = generator.randrange(1 << 20)
        elif kind == 1:
            shot_period = floor + generator.choice([-2, -1, 0, 1, 2])
        elif kind == 2:
            shot_period = generator.randrange(floor + 1)
        else:
            shot_period = generator.choice([0, floor, floor + 1, (1 << 20) - 1])
        address = 3 if generator.random() < 0.5 else generator.choice([generator.randrange(16),
                                                                        generator.randrange(1 << 16)])
        vector = {"shot_period": shot_period, "trig_delay": trig_delay, "address": address,
                  "phase": generator.choice([0, 0, 1, 2, 3]), "access": generator.choice([1, 1, 0, 2, 3]),
                  "start": generator.randrange(2), "write": generator.randrange(2),
                  "data_12": generator.randrange(2)}
        vectors.append(vector)
    return vectors


def pack(vectors):
    """State net values, one bit per vector."""
    values = {}

    def put(net, bit_of):
        word = 0
        for index, vector in enumerate(vectors):
            word |= bit_of(vector) << index
        values[net] = word

    for bit, net in enumerate(SHOT_PERIOD):
        put(net, lambda v, b=bit: (v["shot_period"] >> b) & 1)
    for bit, net in enumerate(TRIG_DELAY):
        put(net, lambda v, b=bit: (v["trig_delay"] >> b) & 1)
    for bit, net in enumerate(ADDRESS):
        put(net, lambda v, b=bit: (v["address"] >> b) & 1)
    for bit, net in enumerate(PHASE):
        put(net, lambda v, b=bit: (v["phase"] >> b) & 1)
    for bit, net in enumerate(ACCESS):
        put(net, lambda v, b=bit: (v["access"] >> b) & 1)
    put(START, lambda v: v["start"])
    put(WRITE, lambda v: v["write"])
    put(DATA_12, lambda v: v["data_12"])
    return values


def terms(vectors):
    """Each term of the change as one bit per vector."""
    def word(test):
        result = 0
        for index, vector in enumerate(vectors):
            result |= int(bool(test(vector))) << index
        return result

    def execute(v):
        return v["access"] == 1

    def accepted(v):
        return v["start"] and v["phase"] == 0

    def at_floor(v):
        return v["shot_period"] <= v["trig_delay"] + FLOOR_OFFSET

    return {
        "floor_start": word(lambda v: accepted(v) and at_floor(v)),
        "status_clear": word(lambda v: execute(v) and v["write"] and v["address"] == 3),
        "status_read": word(lambda v: execute(v) and v["address"] == 3),
        "execute": word(execute),
        "status_address": word(lambda v: v["address"] == 3),
        "data_12": word(lambda v: v["data_12"]),
    }


def find_nets(logic, values, targets, mask):
    """Nets whose function over the listed registers is a term or its inverse."""
    state = set(values)
    found = {name: [] for name in targets}
    memo = {}
    for net in list(logic.driver):
        support = logic.support(net)
        if not support or not support <= state:
            continue
        result = logic.value(net, values, mask, memo)
        for name, target in targets.items():
            if result == target:
                found[name].append((net, True))
            elif result == (~target & mask):
                found[name].append((net, False))
    return found


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest_net(logic, places, candidates, point, polarity, extra_loads=1):
    """Of the nets with the wanted polarity and a free load, the one whose
    driver is nearest. A net that the new load would bring to the fanout
    limit is taken only where no other serves."""
    usable = []
    for net, positive in candidates:
        if positive != polarity:
            continue
        loads = len(logic.loads.get(net, [])) + extra_loads
        if loads > FANOUT_LIMIT:
            continue
        driver = logic.driver.get(net)
        if driver is None or driver[0] not in places:
            continue
        usable.append((loads == FANOUT_LIMIT, distance(places[driver[0]], point), net))
    if not usable:
        return None
    return min(usable)[2]


def pick_spare(spares, used, master, point):
    free = [s for s in spares if s["master"] == master and s["name"] not in used]
    best = min(free, key=lambda s: distance((s["x"] / 1000, s["y"] / 1000), point))
    used.add(best["name"])
    return best


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--change", required=True, help="Tcl file of edits to write")
    parser.add_argument("--used", required=True, help="table of the spares used, to write")
    parser.add_argument("--spares-after", required=True, help="spare list after the change, to write")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    logic = Logic(args.netlist, "dtsp_top", platform_lefs(), args.liberty)
    places = def_places(args.def_file)
    spares = read_spares(args.spares)

    # Terms by their function
    vectors = draw_vectors(args.seed)
    values = pack(vectors)
    missing = [net for net in values if net not in logic.driver]
    if missing:
        sys.exit(f"floor_used: FAIL registers not found in the netlist: {' '.join(missing[:5])}")
    mask = (1 << len(vectors)) - 1
    targets = terms(vectors)
    found = find_nets(logic, values, targets, mask)
    for name, nets in found.items():
        listed = " ".join(f"{'' if positive else '!'}{net}({len(logic.loads.get(net, []))})"
                          for net, positive in nets[:8])
        print(f"floor_used: term {name}: {len(nets)} nets {listed}")

    # Sticky flops: clock, reset and place
    sticky_cells = []
    for register in STICKY:
        driver = logic.driver.get(register)
        if driver is None:
            sys.exit(f"floor_used: FAIL no flop drives {register}")
        sticky_cells.append(logic.cells[driver[0]])
    home = (sum(places[c["name"]][0] for c in sticky_cells) / len(sticky_cells),
            sum(places[c["name"]][1] for c in sticky_cells) / len(sticky_cells))
    answer_cell = logic.cells[logic.driver[ANSWER_FLOP][0]]
    answer_place = places[answer_cell["name"]]

    used = set()
    flop = pick_spare(spares, used, "sg13g2_dfrbp_1", home)
    flop_place = (flop["x"] / 1000, flop["y"] / 1000)

    clocks = sorted({c["pins"]["CLK"] for c in sticky_cells},
                    key=lambda net: distance(places[logic.driver[net][0]], flop_place))
    clock = next((net for net in clocks if len(logic.loads[net]) < FANOUT_LIMIT), None)
    resets = {c["pins"]["RESET_B"] for c in sticky_cells}
    for net in list(resets):
        for cell_name, pin in logic.loads[net]:
            if pin == "A" and logic.cells[cell_name]["master"].startswith("sg13g2_buf"):
                resets |= {n for p, n in logic.cells[cell_name]["pins"].items() if p == "X"}
    reset = min((distance(places[logic.driver[net][0]], flop_place), net)
                for net in resets if len(logic.loads[net]) < FANOUT_LIMIT)[1]
    if clock is None:
        sys.exit("floor_used: FAIL every clock net of the sticky flops is at the fanout limit")

    # Sticky bit: D = floor_start | (Q & !(status_clear & data_12))
    set_net = nearest_net(logic, places, found["floor_start"], flop_place, True)
    clear_net = nearest_net(logic, places, found["status_clear"], flop_place, True)
    data_net = nearest_net(logic, places, found["data_12"], flop_place, True)
    # Answer bit: ack_data[12] takes the flag where a STATUS access executes
    execute_net = nearest_net(logic, places, found["execute"], answer_place, False)
    address_net = nearest_net(logic, places, found["status_address"], answer_place, False)
    for name, net in [("floor_start", set_net), ("status_clear", clear_net), ("data_12", data_net),
                      ("!execute", execute_net), ("!status_address", address_net)]:
        if net is None:
            sys.exit(f"floor_used: FAIL no net with a free load carries {name}")
        print(f"floor_used: {name} taken from {net}, driver {logic.driver[net][0]}")

    nand = pick_spare(spares, used, "sg13g2_nand2_2", home)
    aoi = pick_spare(spares, used, "sg13g2_a21oi_1", home)
    inverter = pick_spare(spares, used, "sg13g2_inv_2", home)
    nor = pick_spare(spares, used, "sg13g2_nor2_2", answer_place)
    mux = pick_spare(spares, used, "sg13g2_mux2_2", answer_place)
    old_answer = answer_cell["pins"]["D"]

    flag = "u_regfile.floor_used"
    edits = [
        (flop, {"CLK": clock, "RESET_B": reset, "D": "eco_floor_next", "Q": flag}),
        (nand, {"A": clear_net, "B": data_net, "Y": "eco_floor_kept"}),
        (aoi, {"A1": "eco_floor_kept", "A2": flag, "B1": set_net, "Y": "eco_floor_next_n"}),
        (inverter, {"A": "eco_floor_next_n", "Y": "eco_floor_next"}),
        (nor, {"A": execute_net, "B": address_net, "Y": "eco_status_read"}),
        (mux, {"A0": old_answer, "A1": flag, "S": "eco_status_read", "X": "eco_answer_12"}),
    ]
    rewired = [(answer_cell["name"], "D", "eco_answer_12")]

    # Change as Tcl
    lines = ["# Generated by eco/floor_used.py from the release 1.1 netlist; do not edit",
             "set eco_new_nets {" + " ".join(sorted({n for _, pins in edits for n in pins.values()
                                                     if n.startswith("eco_") or n == flag}
                                                    - set(logic.driver) - set(logic.loads))) + "}"]
    lines.append("set eco_spares {")
    for cell, pins in edits:
        pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
        lines.append(f"  {{{cell['name']} {{{pin_list}}}}}")
    lines.append("}")
    lines.append("set eco_rewired {")
    for cell_name, pin, net in rewired:
        lines.append(f"  {{{{{cell_name}}} {pin} {net}}}")
    lines.append("}")
    Path(args.change).write_text("\n".join(lines) + "\n")

    # Spares used, with the distance to the logic each one joins
    # An input joins the driver of its net, an output the cells it now drives
    rows = ["spare\tmaster\tx_um\ty_um\tjoins\tdistance_um"]
    for cell, pins in edits:
        place = (cell["x"] / 1000, cell["y"] / 1000)
        directions = logic.directions[cell["master"]]
        joined = []
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                ends = [load for load in logic.loads.get(net, [])]
                ends += [(name, p) for name, p, n in rewired if n == net]
            else:
                ends = [logic.driver.get(net)]
            for end in ends:
                if end and end[0] in places and not end[0].startswith("spare_"):
                    joined.append((distance(place, places[end[0]]), end[0]))
        far = max(joined) if joined else (0.0, "-")
        rows.append(f"{cell['name']}\t{cell['master']}\t{place[0]:.2f}\t{place[1]:.2f}\t{far[1]}\t{far[0]:.1f}")
    Path(args.used).write_text("\n".join(rows) + "\n")

    # Spare list after the change: used spares on their new nets
    changed = {cell["name"]: pins for cell, pins in edits}
    out = []
    for spare in spares:
        pins = spare["pins"]
        if spare["name"] in changed:
            pins = {pin: changed[spare["name"]].get(pin, "") for pin in pins}
        fields = [spare["name"], spare["master"], str(spare["x"]), str(spare["y"]), spare["orient"]]
        out.append("\t".join(fields + [f"{pin}={net}" for pin, net in pins.items()]))
    Path(args.spares_after).write_text("\n".join(out) + "\n")
    print(f"floor_used: {len(edits)} spares used, {len(rewired)} pin rewired, "
          f"clock {clock}, reset {reset}")


if __name__ == "__main__":
    main()
