# ==============================================================================
#  model_clock.sdc       Slice clock alone, for the macro model units
# ==============================================================================

# The model units flatten each macro around its boxed array, so the read
# multicycle of the slice constraints names no cell and synthesis stops.
# Their proofs need the clock and the functional mode alone.
create_clock -name clk_core -period 10.000 [get_ports clk_core]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
