# ============================================================================
# make_case.py
# Small block layouts inside and beyond their outline
# ============================================================================

# Run as: klayout -zz -r tests/cases/outline_bad/make_case.py -rd out=FOLDER

from pathlib import Path

import pya

TOP = "outline_case"
WIDTH = 20.0
HEIGHT = 10.0
DRAWN = (8, 0)
LABEL = (8, 25)

# The strip sits in a child cell, so that the check must read through the
# hierarchy. Inside, its east side lies on the east edge of the outline.
CASES = {
    "inside": {"strip_x": WIDTH - 2.0, "label": (10.0, 5.0)},
    "outside": {"strip_x": WIDTH - 1.8, "label": (-0.5, 5.0)},
}

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO {top}
  CLASS BLOCK ;
  FOREIGN {top} 0 0 ;
  ORIGIN 0 0 ;
  SIZE {width:.3f} BY {height:.3f} ;
END {top}

END LIBRARY
"""


def write_case(folder, name, strip_x, label):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    drawn = layout.layer(*DRAWN)

    # Shapes of the top and of its child
    top.shapes(drawn).insert(pya.DBox(1.0, 1.0, 5.0, 5.0))
    strip = layout.create_cell("edge_strip")
    strip.shapes(drawn).insert(pya.DBox(0.0, 0.0, 2.0, 1.0))
    top.insert(pya.DCellInstArray(strip.cell_index(), pya.DTrans(strip_x, 4.0)))
    top.shapes(layout.layer(*LABEL)).insert(pya.DText("VDD", pya.DTrans(*label)))

    layout.write(str(folder / f"{name}.gds"))
    (folder / f"{name}.lef").write_text(LEF.format(top=TOP, width=WIDTH, height=HEIGHT))


folder = Path(out)
folder.mkdir(parents=True, exist_ok=True)
for name, case in CASES.items():
    write_case(folder, name, case["strip_x"], case["label"])
print(f"make_case: wrote {', '.join(f'{name}.gds' for name in CASES)} and their LEFs in {folder}")
