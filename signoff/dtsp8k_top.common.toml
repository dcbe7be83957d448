# ==============================================================================
#  dtsp8k_top.common.toml     Sign-off settings of the 8,192-bin top
# ==============================================================================

# ------------------------------------------------------------------------------
#  Port budgets
# ------------------------------------------------------------------------------

# Scan pins in functional mode carry nothing that is captured, and are held
# to a nominal 2 ns against clk_core.
[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 2.0]

# Shift mode keeps every functional budget of the specification and gives
# the scan pins 20 ns of the 50 ns cycle each way.
[[timing.port]]
name     = ["adc_*"]
modes    = ["shift"]
input_ns = [0.4, 5.3]

[[timing.port]]
name      = ["laser_*"]
modes     = ["shift"]
output_ns = [0.0, 6.5]

[[timing.port]]
name     = ["host_ready"]
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["host_*"]
modes     = ["shift"]
output_ns = [0.0, 9.0]

[[timing.port]]
name     = ["ring_in_*"]
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name     = ["scan_in"]
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 20.0]

# The chip's clock block drives the clock pins with a strong buffer. The
# neighbouring blocks drive every other input from a mid-size buffer, and
# each output sees one of their inputs and about 100 um of route.
[[timing.port]]
name   = ["clk_core", "clk_host", "clk_ring"]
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

# The slice's run at the same grade must have passed.
[[macro]]
name   = "dtsp8k_slice"
lef    = "build/dtsp8k_slice/abstract/dtsp8k_slice.lef"
gds    = "build/dtsp8k_slice/final/dtsp8k_slice.gds"
report = "build/signoff/$slice_signoff/report.json"

[macro.lib]
slow    = "build/dtsp8k_slice/abstract/dtsp8k_slice_slow.lib"
typical = "build/dtsp8k_slice/abstract/dtsp8k_slice_typ.lib"
fast    = "build/dtsp8k_slice/abstract/dtsp8k_slice_fast.lib"

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_host_n", "rst_ring_n"]
reason = "each reset is asserted asynchronously and released through its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_host_n", "rst_ring_n"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls every reset pin, and the resets stay released while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_out.write_gray", "u_host_out.read_gray", "u_host_out.take_gray"]
stages = 3
reason = "Gray-coded FIFO pointers and the count of taken words change one bit per write, read or take and pass three-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req", "u_regfile.ack"]
reason = "request and acknowledge of the four-phase ring handshake pass two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.release_second", "u_host_reset.release_second", "u_ring_reset.release_second"]
reason = "each side of the FIFO and of the ring handshake hears of the other domain's reset through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_host_out.fifo_memory*"]
reason = "FIFO words are read only after their write pointer has passed the synchronizer into clk_host"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.command", "u_ring_node.address", "u_ring_node.data"]
reason = "request fields are held from the packet's last byte until the synchronized acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.ack_refused", "u_regfile.ack_data"]
reason = "the answer is held until the synchronized request drops"

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the top's four chains are inserted and stitched by the layout flow"

# A chain that passes from one clock domain to the next does so through a
# latch on the launching clock, open while it is low, with its reset tied
# high.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes between clk_core, clk_host and clk_ring, inserted by the layout flow"

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
#  Design rule decks
# ------------------------------------------------------------------------------

# The kit's extra rules take about 12 minutes on a strip of this length, on
# one core, so the routine runs of the top leave them out.
[decks]
extra_rules = false
