# ==============================================================================
#  dtsp8k_slice.common.toml   Sign-off settings of the 8,192-bin slice
# ==============================================================================

# ------------------------------------------------------------------------------
#  Views written by the flow
# ------------------------------------------------------------------------------

[files]
synth = "build/dtsp8k_slice/synth/dtsp8k_slice.v"
def   = "build/dtsp8k_slice/final/dtsp8k_slice.def"
gds   = "build/dtsp8k_slice/final/dtsp8k_slice.gds"

# ------------------------------------------------------------------------------
#  Port budgets
# ------------------------------------------------------------------------------

# Scan pins: a nominal 2 ns in functional mode, where nothing they carry is
# captured, and in shift mode the top's 20 ns plus the route across the strip.
[[timing.port]]
name      = ["scan_in"]
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name     = ["scan_in"]
modes    = ["shift"]
input_ns = [0.0, 30.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 30.0]

# The trunk buffers drive the clock pin and channel repeaters drive the rest.
# Each output sees one repeater or flop input and about 100 um of route.
[[timing.port]]
name   = ["clk_core"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the four chains are inserted and stitched by the layout flow"

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
