# ==============================================================================
#  dtsp_slice.ports.sdc       Slice variation, drivers, loads and budgets
# ==============================================================================

# ------------------------------------------------------------------------------
#  Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
#  Drivers and loads
# ------------------------------------------------------------------------------

# The top drives the slice pins from trunk and channel repeaters, and each
# output sees one repeater or transport flop input and about 100 um of route.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_core_n region_en code_sel acq_* dec_start scan_en test_mode scan_in*}]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
#  Budgets against the top's transport flops
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk_core]

# The top launches these from flops in its own region, up to 6.6 mm of
# buffered Metal5 from the far slice (about 4 ns at the slow corner with
# clock-to-output and trunk skew). The grade's input budget covers that, and
# the rest of the period is the slice's to its input registers and the
# region gate. The reset is released by the top's synchronizer on clk_core,
# so it is timed like the data.
set slice_inputs [get_ports {rst_core_n region_en code_sel acq_* dec_start}]
set_input_delay  {*}$core_edge -max $slice_input_budget $slice_inputs
set_input_delay  {*}$core_edge -min 0.1 $slice_inputs

# The correlation bus comes straight from flops and is captured by a
# transport flop in the next channel. The top keeps the grade's output
# budget for that route, and the slice the rest from its clock to the pins.
set slice_outputs [get_ports {corr_valid corr_data*}]
set_output_delay {*}$core_edge -max $slice_output_budget $slice_outputs
set_output_delay {*}$core_edge -min 0.0 $slice_outputs
