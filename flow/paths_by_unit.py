#!/usr/bin/env python3
# ============================================================================
# paths_by_unit.py
# Worst setup paths of a level, grouped by RTL unit
# ============================================================================

import argparse
import csv
import sys
from collections import defaultdict


def unit_of(point, level):
    """Unit of a start or end point: the first instance level of its name,
    or the level itself for its own registers and ports."""
    name = point.replace("\\", "")
    instance = name.rsplit("/", 1)[0] if "/" in name else ""
    first = instance.split(".", 1)[0].split("/", 1)[0]
    if first.startswith("u_"):
        return first
    return f"{level} (own registers and ports)"


def main():
    parser = argparse.ArgumentParser(description="Group the worst paths by unit")
    parser.add_argument("paths", help="paths table written by the layout stage (TSV)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--worst", type=int, default=10, help="paths listed in full")
    args = parser.parse_args()

    with open(args.paths, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"paths_by_unit: no timed paths in {args.paths}")

    units = defaultdict(list)
    for row in rows:
        row["slack"] = float(row["slack_ns"])
        pair = (unit_of(row["startpoint"], args.level), unit_of(row["endpoint"], args.level))
        units[pair].append(row)

    print(f"Worst setup paths of {args.level} by unit ({len(rows)} endpoints, worst first)")
    print()
    print(f"{'from unit':<40} {'to unit':<40} {'ends':>5} {'worst ns':>9} {'negative':>8}")
    ordered = sorted(units.items(), key=lambda item: min(r["slack"] for r in item[1]))
    for (start, end), group in ordered:
        worst = min(r["slack"] for r in group)
        negative = sum(1 for r in group if r["slack"] < 0)
        print(f"{start:<40} {end:<40} {len(group):>5} {worst:>9.3f} {negative:>8}")
    print()
    print(f"{'slack ns':>9}  {'clock':<9} startpoint -> endpoint")
    for row in sorted(rows, key=lambda r: r["slack"])[:args.worst]:
        print(f"{row['slack']:>9.3f}  {row['clock']:<9} {row['startpoint']} -> {row['endpoint']}")


if __name__ == "__main__":
    main()
