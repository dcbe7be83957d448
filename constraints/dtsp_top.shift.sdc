# ==============================================================================
#  dtsp_top.shift.sdc         Top-level constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

# The tester drives all three clock pins in phase at 20 MHz, so paths between
# them, lockup latches included, are timed as synchronous.
set core_period 50.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period $core_period [get_ports clk_host]
create_clock -name clk_ring -period $core_period [get_ports clk_ring]

set_clock_uncertainty -setup 1.500 [get_clocks {clk_core clk_host clk_ring}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_host clk_ring}]

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------

# Shift mode selects the scan input of every flop, opens every clock gate
# through its test enable and hands each reset pin to its port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
#  Variation, drivers, loads and port budgets
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] dtsp_top.ports.sdc]

# ------------------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------------------

# The tester's own skew and the pad ring take the rest of the 50 ns cycle.
set_input_delay  {*}$core_edge -max 20.0 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min  0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 20.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min  0.0 [get_ports scan_out*]

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] dtsp_top.crossings.sdc]
