# ==============================================================================
#  dtsp_slice.func_shared.sdc Slice functional constraints of both grades
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clock
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------

# Functional mode holds every scan mux on its data input and lets region_en
# alone open the region gate.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
#  Variation, drivers, loads and port budgets
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] dtsp_slice.ports.sdc]

# ------------------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------------------

# Scan data is never captured in functional mode, but the pins stay timed so
# that no exception is needed before or after the chains are stitched.
set_input_delay  {*}$core_edge -max 2.0 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 2.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# ------------------------------------------------------------------------------
#  Bank reads
# ------------------------------------------------------------------------------

set slice_path ""
source [file join [file dirname [info script]] dtsp_slice.reads.sdc]
