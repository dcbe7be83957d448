# ==============================================================================
#  dtsp_slice.shift.sdc       Slice constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clock
# ------------------------------------------------------------------------------

set core_period 50.0

# The functional budgets of the 85 MHz grade stand in shift mode too.
set slice_input_budget  6.0
set slice_output_budget 7.0

create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup 1.500 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------

# Shift mode selects the scan inputs of every flop and holds the region gate
# open through its test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
#  Variation, drivers, loads and port budgets
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] dtsp_slice.ports.sdc]

# ------------------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------------------

# The chains run straight from the top's scan pins, so the top's 20 ns budget
# and up to 5 ns of route across the strip arrive here as 30 ns.
set_input_delay  {*}$core_edge -max 30.0 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min  0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 30.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min  0.0 [get_ports scan_out*]
