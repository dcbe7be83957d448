#!/usr/bin/env python3
# =============================================================================
# check_stage.py         Stage gate for the layout flow in CI
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATTERNS = ROOT / "tools" / "log_patterns.txt"


def read_patterns(path):
    patterns = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        expression, _, fault = line.partition("\t")
        patterns.append((re.compile(expression), fault or expression))
    if not patterns:
        sys.exit(f"check_stage: no patterns in {path}")
    return patterns


# The spare flops' clock pins are tied low until a metal change takes one
# into use, so they alone may stand as unclocked register pins.
UNCLOCKED = re.compile(r"^Warning: There (are|is) \d+ unclocked register/latch pins?\.$")
SPARE_CLOCK = re.compile(r"^(\S+/)?spare_g\d+_dfrbp_\d+/CLK$")


def check_setup_report(path):
    if not path.exists():
        return [f"{path} is missing"]
    findings = []
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        if not line.startswith("Warning:"):
            continue
        if UNCLOCKED.match(line.strip()):
            pins = []
            for listed in lines[number + 1:]:
                if not listed.startswith((" ", "\t")):
                    break
                pins.append(listed.strip())
            others = [pin for pin in pins if not SPARE_CLOCK.match(pin)]
            if pins and not others:
                print(f"check_stage: {len(pins)} spare flop clock pins tied off, as planned")
                continue
        findings.append(f"{path.name}: {line.strip()}")
    return findings


def check_logs(logs, patterns):
    findings = []
    for log in logs:
        if not log.exists():
            findings.append(f"{log} is missing")
            continue
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            for expression, fault in patterns:
                if expression.search(line):
                    findings.append(f"{log.name}:{number}: {fault}: {line.strip()[:160]}")
    return findings


def main():
    parser = argparse.ArgumentParser(description="Fail a layout stage on unconstrained "
                                     "endpoints, unmatched constraints, illegal macros "
                                     "or unconnected supplies.")
    parser.add_argument("level_dir", type=Path, help="build folder of one level")
    parser.add_argument("--stages", nargs="+",
                        default=["1_floorplan", "1_scan", "2_pdn", "2_spares", "3_global_place", "3_scan"])
    parser.add_argument("--setup-report", type=Path,
                        help="constraint check, by default reports/3_scan.check.rpt of the level")
    parser.add_argument("--logs", nargs="+", type=Path, default=[],
                        help="further logs by path, such as the constraint check's own")
    arguments = parser.parse_args()

    patterns = read_patterns(PATTERNS)
    logs = [arguments.level_dir / "logs" / f"{stage}.log" for stage in arguments.stages]
    logs += arguments.logs
    report = arguments.setup_report or arguments.level_dir / "reports" / "3_scan.check.rpt"
    findings = check_setup_report(report)
    findings += check_logs(logs, patterns)

    for finding in findings:
        print(f"check_stage: {finding}")
    if findings:
        print(f"check_stage: FAIL, {len(findings)} findings in {arguments.level_dir}")
        return 1
    print(f"check_stage: PASS, {len(logs)} logs and the constraint check of "
          f"{arguments.level_dir} are clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
