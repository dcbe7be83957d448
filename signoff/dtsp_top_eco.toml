# ==============================================================================
#  dtsp_top_eco.toml          Sign-off of the top's metal change, release 1.2
# ==============================================================================

include = ["signoff/dtsp_top.limits.toml", "signoff/dtsp_top.common.toml"]
design  = "designs/dtsp_top_eco.json"

# ------------------------------------------------------------------------------
#  Views written by the flow
# ------------------------------------------------------------------------------

# The reference of equivalence is the patched RTL, synthesized again.
[files]
synth = "build/dtsp_top_eco/synth/dtsp_top.v"
def   = "build/dtsp_top_eco/final/dtsp_top.def"
gds   = "build/dtsp_top_eco/final/dtsp_top.gds"

# ------------------------------------------------------------------------------
#  Frozen layout of release 1.1
# ------------------------------------------------------------------------------

# Every cell of release 1.1 keeps its place, fill included, and the pins,
# pin order, outline and clock tree stay as they were. The change's wires and
# vias lie on Metal1 to Metal5 and TopMetal1, so the compared layers are the
# chip grid's, which the block never draws. The new flop is the one new sink
# of the clock tree.
[frozen]
start  = "build/dtsp_top/final/dtsp_top.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopMetal2", "TopVia2"]
except = ["spare_g05_dfrbp_0"]
reason = "the spare flop of group 5, beside the register file, is cut from its tie net and clocked from the ungated core leaf of the other sticky bits as STATUS.FLOOR_USED"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ------------------------------------------------------------------------------
#  Probe bench
# ------------------------------------------------------------------------------

# The probe bench of the top, on the patched copy of the bench
[[extra_bench]]
top       = "dtsp_tb"
files     = ["build/dtsp_top_eco/source/tb/dtsp_tb_pkg.sv", "build/dtsp_top_eco/source/tb/dtsp_tb_shots.sv",
             "build/dtsp_top_eco/source/tb/dtsp_tb_host.sv", "build/dtsp_top_eco/source/tb/dtsp_tb_ring.sv",
             "build/dtsp_top_eco/source/tb/dtsp_tb.sv", "build/dtsp_top_eco/source/tb/dtsp_tb_probe.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=headroom", "+test=workload"]
