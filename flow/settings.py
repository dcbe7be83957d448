# ============================================================================
# settings.py
# Reader for the flow's Tcl settings files
# ============================================================================

import re
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
SETTING = re.compile(r"^\s*set\s+(\w+)\s+(.*?)\s*$")


def _value(text):
    if text.startswith("{") and text.endswith("}"):
        return text[1:-1].split()
    try:
        return int(text)
    except ValueError:
        pass
    try:
        return float(text)
    except ValueError:
        return text


def read(level):
    """Settings of one level over the common ones. Lines that compute their
    value in Tcl (kit paths) are left out."""
    values = {}
    for name in ("common", level):
        lines = (FLOW_DIR / "settings" / f"{name}.tcl").read_text().splitlines()
        for line in lines:
            if line.rstrip().endswith("\\"):
                continue
            match = SETTING.match(line)
            if not match or "$" in match.group(2) or "[" in match.group(2):
                continue
            values[match.group(1)] = _value(match.group(2))
    return values
