# ==============================================================================
#  dtsp_top.func_shared.sdc   Top-level functional constraints of both grades
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period 20.000       [get_ports clk_host]
create_clock -name clk_ring -period 40.000       [get_ports clk_ring]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.600 [get_clocks clk_host]
set_clock_uncertainty -setup 1.200 [get_clocks clk_ring]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_host clk_ring}]

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------

# Functional mode holds every scan mux on its data input, keeps the reset
# synchronizers in circuit and lets the enables alone open the clock gates.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
#  Variation, drivers, loads and port budgets
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] dtsp_top.ports.sdc]

# ------------------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------------------

# Scan data is never captured in functional mode, but the pins stay timed so
# that no exception is needed before or after the chains are stitched. Every
# chain begins and ends on a clk_core flop.
set_input_delay  {*}$core_edge -max 2.0 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 2.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# The lockup latches join chains of different clocks. With scan_en at 0 their
# data is never captured, but the scan flops check the scan input whatever the
# enable, so the path is bounded like any other crossing. The latches exist
# once the chains are stitched, so a netlist from before that has none.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_max_delay -ignore_clock_latency $core_period -through $lockup_outputs
  set_false_path -hold -through $lockup_outputs
}

# ------------------------------------------------------------------------------
#  Offset reads
# ------------------------------------------------------------------------------

# An offset macro's read data is loaded into its capture flops at the second
# edge after the macro's read edge, and the macro takes no access in between,
# as the offset store asserts. The access time therefore has two cycles, and
# the hold check stays at the launching edge.
set offset_macros   [get_cells u_cal_store.u_offset_*.u_macro]
set offset_captures [get_cells u_cal_store.capture_*]
set_multicycle_path -setup 2 -from $offset_macros -to $offset_captures
set_multicycle_path -hold  1 -from $offset_macros -to $offset_captures

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] dtsp_top.crossings.sdc]
