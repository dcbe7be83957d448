# ============================================================================
# timing_session.py
# Flat timing session of both levels
# ============================================================================

import csv
import os
import shlex
import subprocess
from pathlib import Path

CORNERS = ("slow", "fast")


def add_arguments(parser):
    parser.add_argument("--timer", required=True, help="timing session command that takes a Tcl script last")
    parser.add_argument("--top", required=True, help="netlist of dtsp_top")
    parser.add_argument("--slice", required=True, help="netlist of dtsp_slice")
    parser.add_argument("--top-spef", nargs=2, required=True, metavar=CORNERS, help="top parasitics by corner")
    parser.add_argument("--slice-spef", nargs=2, required=True, metavar=CORNERS, help="slice parasitics by corner")
    parser.add_argument("--out", required=True, help="folder for the timing tables and logs")


def missing(args, *more):
    return [path for path in [args.top, args.slice, *args.top_spef, *args.slice_spef, *more]
            if not Path(path).is_file()]


def run(args, script, sdc, name, extra=None):
    """Rows of the table that the script writes, or None with the log's path."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    table = out / f"{name}.tsv"
    log = out / f"{name}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, TOP_NETLIST=args.top, SLICE_NETLIST=args.slice, SDC_FILE=sdc,
                       TIMING_TABLE=str(table), **(extra or {}))
    for index, corner in enumerate(CORNERS):
        environment[f"TOP_SPEF_{corner}"] = args.top_spef[index]
        environment[f"SLICE_SPEF_{corner}"] = args.slice_spef[index]
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.timer) + [str(script)], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not table.is_file():
        return None, log
    with open(table) as handle:
        return list(csv.DictReader(handle, delimiter="\t")), log
