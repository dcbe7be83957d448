# ============================================================================
# levels.py
# Level modules and SRAM macro named by a design file
# ============================================================================

import json
import os
import re
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_DESIGN = "designs/dtsp_top.json"
HARNESS_MODULES = ("dtsp_top", "dtsp_slice", "dtsp_sram_2048x64")


@dataclass(frozen=True)
class Levels:
    top: str
    slice: str
    sram_cell: str
    sram_wrapper: str
    defines: tuple
    bench_defines: tuple

    def kit_models(self):
        """The kit's cell and SRAM models for simulation."""
        kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
        return [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
                kit / f"sg13g2_sram/verilog/{self.sram_cell}.v",
                kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

    def plusdefines(self, bench=True):
        """Defines of the RTL, and of the bench, as simulator arguments."""
        return [f"+define+{name}" for name in self.defines + (self.bench_defines if bench else ())]

    def environment(self):
        """What the timing and power sessions read through scripts/levels.tcl."""
        return {"TOP_MODULE": self.top, "SLICE_MODULE": self.slice, "SRAM_CELL": self.sram_cell}

    def harness(self, path, out):
        """A harness that names the 16,384-bin modules, as it stands or as a
        copy in out with this design's modules in their place."""
        names = dict(zip(HARNESS_MODULES, (self.top, self.slice, self.sram_wrapper)))
        if all(old == new for old, new in names.items()):
            return Path(path)
        text = Path(path).read_text()
        for old, new in names.items():
            text = re.sub(rf"(?<![\w.$]){old}(?![\w$])", new, text)
        copy = Path(out) / Path(path).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        return copy


def read(path=DEFAULT_DESIGN):
    """Levels of the design file of a top or of a slice. A top names its
    slice among its macros, and a slice is its own."""
    design = json.loads((ROOT / path).read_text())
    macros = design.get("macros") or []
    srams = [name for name in macros if name.startswith("RM_IHPSG13_")]
    blocks = [name for name in macros if name not in srams]
    wrappers = [Path(name).stem for name in design["files"] if re.fullmatch(r"dtsp_sram_\w+", Path(name).stem)]
    if len(srams) != 1 or len(blocks) > 1 or len(wrappers) != 1:
        raise ValueError(f"{path} names SRAM macros {srams}, blocks {blocks} and wrappers {wrappers}, "
                         "where one SRAM macro, one wrapper and at most one block are expected")
    return Levels(top=design["top"], slice=blocks[0] if blocks else design["top"], sram_cell=srams[0],
                  sram_wrapper=wrappers[0], defines=tuple(design.get("defines") or ()),
                  bench_defines=tuple(design.get("bench", {}).get("defines") or ()))


def add_argument(parser):
    parser.add_argument("--levels", default=DEFAULT_DESIGN, metavar="DESIGN_FILE",
                        help="design file of the top, which names both levels and the SRAM macro")
