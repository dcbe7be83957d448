# ==============================================================================
#  dtsp_top.crossings.sdc     Bounds on clock-domain crossings and resets
# ==============================================================================

# The three clocks have no fixed phase in functional mode, so each crossing is
# bounded to one clk_core period of data path with clock latency left out,
# and its hold check is cut. Any path between clocks that is not named here
# stays timed as synchronous, so that it shows up as a failure.

# ------------------------------------------------------------------------------
#  Reset ports
# ------------------------------------------------------------------------------

# A reset port has no clock. It is asserted asynchronously and released
# through its domain's synchronizer, and in shift mode it drives the reset
# pins directly, so only its propagation is bounded.
set reset_ports [get_ports {rst_core_n rst_host_n rst_ring_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
#  clk_core and clk_host: host FIFO
# ------------------------------------------------------------------------------

# Write pointer into clk_host. The Gray code changes one bit per write, so
# the three-stage synchronizer takes either the old or the new pointer.
set write_gray      [get_cells u_host_out.write_gray*]
set write_gray_sync [get_cells u_host_out.u_write_pointer_sync.sync_stage*]
set_max_delay -ignore_clock_latency $core_period -from $write_gray -to $write_gray_sync
set_false_path -hold -from $write_gray -to $write_gray_sync

# Read pointer into clk_core, Gray-coded in the same way.
set read_gray      [get_cells u_host_out.read_gray*]
set read_gray_sync [get_cells u_host_out.u_read_pointer_sync.sync_stage*]
set_max_delay -ignore_clock_latency $core_period -from $read_gray -to $read_gray_sync
set_false_path -hold -from $read_gray -to $read_gray_sync

# Count of words taken by the host into clk_core, Gray-coded in the same
# way. The core side reads it a clk_core period after it can have arrived,
# which the bound below makes safe.
set take_gray      [get_cells u_host_out.take_gray*]
set take_gray_sync [get_cells u_host_out.u_take_pointer_sync.sync_stage*]
set_max_delay -ignore_clock_latency $core_period -from $take_gray -to $take_gray_sync
set_false_path -hold -from $take_gray -to $take_gray_sync

# A word is read only after its write pointer has passed the synchronizer,
# at least two clk_host cycles after the write, so its path from the FIFO
# store to the host port registers needs only the same bound.
set fifo_words [get_cells u_host_out.fifo_memory*]
set host_words [get_cells {u_host_out.host_data* u_host_out.host_last*}]
set_max_delay -ignore_clock_latency $core_period -from $fifo_words -to $host_words
set_false_path -hold -from $fifo_words -to $host_words

# Each side of the FIFO hears of the other side's reset through a two-flop
# synchronizer fed by that domain's reset synchronizer.
set core_released  [get_cells u_core_reset.release_second*]
set host_released  [get_cells u_host_reset.release_second*]
set core_seen_host [get_cells u_host_out.u_core_reset_sync.sync_stage*]
set host_seen_core [get_cells u_host_out.u_host_reset_sync.sync_stage*]
set_max_delay -ignore_clock_latency $core_period -from $core_released -to $core_seen_host
set_false_path -hold -from $core_released -to $core_seen_host
set_max_delay -ignore_clock_latency $core_period -from $host_released -to $host_seen_core
set_false_path -hold -from $host_released -to $host_seen_core

# ------------------------------------------------------------------------------
#  clk_ring and clk_core: ring handshake
# ------------------------------------------------------------------------------

# Request strobe into clk_core through a two-flop synchronizer.
set request      [get_cells u_ring_node.req*]
set request_sync [get_cells u_regfile.u_req_sync.sync_stage*]
set_max_delay -ignore_clock_latency $core_period -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# The request fields are held from the packet's last byte until the packet
# leaves, so they are stable whenever the synchronized strobe lets the
# register file read them.
set request_fields [get_cells {u_ring_node.command* u_ring_node.address* u_ring_node.data*}]
set_max_delay -ignore_clock_latency $core_period -from $request_fields -to [get_clocks clk_core]
set_false_path -hold -from $request_fields -to [get_clocks clk_core]

# Acknowledge strobe into clk_ring through a two-flop synchronizer.
set acknowledge      [get_cells u_regfile.ack*]
set acknowledge_sync [get_cells u_ring_node.u_ack_sync.sync_stage*]
set_max_delay -ignore_clock_latency $core_period -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# The answer is held until the ring side drops its request, so it is stable
# whenever the synchronized acknowledge lets the ring node take it.
set answer_fields [get_cells {u_regfile.ack_refused* u_regfile.ack_data*}]
set_max_delay -ignore_clock_latency $core_period -from $answer_fields -to [get_clocks clk_ring]
set_false_path -hold -from $answer_fields -to [get_clocks clk_ring]

# Each side of the handshake hears of the other side's reset through a
# two-flop synchronizer fed by that domain's reset synchronizer.
set ring_released  [get_cells u_ring_reset.release_second*]
set core_seen_ring [get_cells u_ring_node.u_core_sync.sync_stage*]
set ring_seen_core [get_cells u_regfile.u_ring_sync.sync_stage*]
set_max_delay -ignore_clock_latency $core_period -from $core_released -to $core_seen_ring
set_false_path -hold -from $core_released -to $core_seen_ring
set_max_delay -ignore_clock_latency $core_period -from $ring_released -to $ring_seen_core
set_false_path -hold -from $ring_released -to $ring_seen_core
