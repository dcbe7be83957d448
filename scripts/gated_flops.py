#!/usr/bin/env python3
# ============================================================================
# gated_flops.py
# Core flops behind regional, local or no clock gates
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import levels
import netlist

REGIONAL = ("u_region_gate", "u_solve_gate")
REGIONAL_COUNT = 5
MIN_REGIONAL_SHARE = 0.85
MAX_UNGATED = 1000
TIE_CELL = re.compile(r"sg13g2_tie(lo|hi)$")
CONSTANT = re.compile(r"\d*'[bh][01]$")


def fail(message):
    print(f"gated_flops: FAIL, {message}")
    sys.exit(1)


def tied(kind, name):
    """A clock traced to a tie cell or to a constant in the netlist."""
    if kind == "other":
        return bool(TIE_CELL.match(name.split()[0]))
    return kind == "undriven" and bool(CONSTANT.match(name.rsplit("/", 1)[-1]))


def main():
    parser = argparse.ArgumentParser(description="Count core flops by the clock gate that drives them")
    parser.add_argument("--top", required=True, help="netlist of dtsp_top")
    parser.add_argument("--slice", required=True, help="netlist of dtsp_slice")
    parser.add_argument("--clock", default="clk_core")
    levels.add_argument(parser)
    args = parser.parse_args()

    try:
        names = levels.read(args.levels)
    except (OSError, ValueError) as error:
        fail(str(error))
    lefs = netlist.platform_lefs(names.sram_cell)
    for path in [args.top, args.slice] + lefs:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    try:
        design = netlist.Design([args.slice, args.top], lefs, names.top)
    except ValueError as error:
        fail(str(error))
    if names.slice not in design.modules:
        fail(f"netlists hold {sorted(design.modules)}, no {names.slice}")

    # Trace every flop. Copies that the tree makes of a gate's cell count as
    # that gate. A spare flop whose clock is tied off stays out of the share,
    # where any other flop so tied is a fault. A spare flop that a metal
    # change put on a clock counts as any other flop does.
    by_gate = Counter()
    below_regional = Counter()
    other_clocks = Counter()
    unresolved = []
    tied_spares = 0
    tied_other = []
    used_spares = []
    for module_name, instance, parents in design.leaves():
        if not {"CLK", "Q"} <= set(design.masters[instance["master"]]):
            continue
        # A local gate may stand below a regional one. The flop then counts
        # with the regional gate, and with its local gate in a column of its own.
        gates = []
        kind, name = design.clock_source(module_name, instance["pins"].get("CLK", ""), parents, gates)
        path = "/".join([parent["name"] for _, parent in parents] + [instance["name"]])
        spare = instance["name"].rsplit("/", 1)[-1].startswith("spare_")
        names = [gate.partition(".u_cell")[0] for gate in gates]
        regional_gates = [gate for gate in names if gate.split("/")[-1].startswith(REGIONAL)]
        if gates and kind == "port" and name != args.clock:
            other_clocks[name] += 1
            continue
        if gates and kind != "port":
            unresolved.append(f"{instance['name']}: {kind} {name} beyond {names[-1]}")
            continue
        if gates:
            by_gate[regional_gates[0] if regional_gates else names[0]] += 1
            if regional_gates and names[0] != regional_gates[0]:
                below_regional[names[0]] += 1
            kind, name = "gate", gates[0]
        elif kind == "port" and name == args.clock:
            by_gate["(none)"] += 1
        elif kind == "port":
            other_clocks[name] += 1
        elif tied(kind, name):
            if spare:
                tied_spares += 1
            else:
                tied_other.append(path)
            continue
        else:
            unresolved.append(f"{instance['name']}: {kind} {name}")
            continue
        if spare:
            source = name.partition(".u_cell")[0] if kind == "gate" else name
            used_spares.append(f"{path} ({'ungated, ' if source == args.clock else ''}{source})")

    # Report
    regional = {gate: count for gate, count in by_gate.items() if gate.split("/")[-1].startswith(REGIONAL)}
    local = {gate: count for gate, count in by_gate.items() if gate not in regional and gate != "(none)"}
    core = sum(by_gate.values())
    print(f"{'Clock source':<36} {'Kind':<9} {'Flops':>7}")
    for kind, group in (("regional", regional), ("local", local), ("none", {"(none)": by_gate["(none)"]})):
        for gate, count in sorted(group.items()):
            print(f"{gate:<36} {kind:<9} {count:>7}")
    for gate, count in sorted(below_regional.items()):
        print(f"{gate:<36} {'below':<9} {count:>7}")
    for port, count in sorted(other_clocks.items()):
        print(f"{port + ' (not core)':<36} {'port':<9} {count:>7}")

    share = sum(regional.values()) / core if core else 0.0
    ungated = by_gate["(none)"]
    print(f"core flops {core}, behind regional gates {sum(regional.values())} ({100 * share:.1f}%), "
          f"behind local gates {sum(local.values())}, ungated {ungated}; of those behind regional gates, "
          f"{sum(below_regional.values())} are also behind a local gate")
    print(f"{tied_spares} spare flops with their clock tied off, not counted")
    if used_spares:
        print(f"used spare flops on a clock, counted: {', '.join(used_spares)}")

    failures = []
    if tied_other:
        failures.append(f"{len(tied_other)} flops that are no spares have their clock tied off, "
                        f"such as {tied_other[0]}")
    if unresolved:
        failures.append(f"{len(unresolved)} flops with no clock traced, such as {unresolved[0]}")
    if len(regional) != REGIONAL_COUNT:
        failures.append(f"{len(regional)} regional gates drive flops, expected {REGIONAL_COUNT}")
    if share < MIN_REGIONAL_SHARE:
        failures.append(f"regional share {100 * share:.1f}% below {100 * MIN_REGIONAL_SHARE:.0f}%")
    if ungated > MAX_UNGATED:
        failures.append(f"{ungated} ungated core flops, above {MAX_UNGATED}")
    if failures:
        fail("; ".join(failures))
    print(f"gated_flops: PASS, {100 * share:.1f}% behind regional gates (at least "
          f"{100 * MIN_REGIONAL_SHARE:.0f}%), {ungated} ungated (at most {MAX_UNGATED})")


if __name__ == "__main__":
    main()
