# ============================================================================
# timing_session.py
# Flat timing session of both levels
# ============================================================================

import csv
import os
import shlex
import subprocess
from pathlib import Path

import levels

CORNERS = ("slow", "fast")


def add_arguments(parser):
    parser.add_argument("--timer", required=True, help="timing session command that takes a Tcl script last")
    parser.add_argument("--top", required=True, help="netlist of dtsp_top")
    parser.add_argument("--slice", required=True, help="netlist of dtsp_slice")
    parser.add_argument("--top-spef", nargs=2, required=True, metavar=CORNERS, help="top parasitics by corner")
    parser.add_argument("--slice-spef", nargs=2, required=True, metavar=CORNERS, help="slice parasitics by corner")
    parser.add_argument("--slice-sdc", default="",
                        help="functional exceptions of the slice, applied under each slice instance")
    parser.add_argument("--out", required=True, help="folder for the timing tables and logs")
    levels.add_argument(parser)


def missing(args, *more):
    paths = [args.top, args.slice, *args.top_spef, *args.slice_spef, *more]
    if args.slice_sdc:
        paths.append(args.slice_sdc)
    return [str(path) for path in paths if not Path(path).is_file()]


def run(args, script, sdc, name, extra=None, slice_sdc=True):
    """Rows of the table that the script writes, or None with the log's path.
    The slice's exceptions are functional and stay out of other modes."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    table = out / f"{name}.tsv"
    log = out / f"{name}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, TOP_NETLIST=args.top, SLICE_NETLIST=args.slice, SDC_FILE=sdc,
                       SLICE_EXCEPTIONS=args.slice_sdc if slice_sdc else "", TIMING_TABLE=str(table),
                       **levels.read(args.levels).environment(), **(extra or {}))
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
