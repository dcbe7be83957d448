# ==============================================================================
#  dtsp_top.ports.sdc         Top variation, drivers, loads and port budgets
# ==============================================================================

# ------------------------------------------------------------------------------
#  Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
#  Drivers and loads
# ------------------------------------------------------------------------------

# The chip's clock block drives the clock pins with a strong buffer. The
# neighbouring blocks drive every other input from a mid-size buffer, and
# each output sees one of their inputs and about 100 um of route.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_host clk_ring}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_* adc_* host_ready ring_in_* scan_en test_mode scan_in*}]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
#  clk_core: ADC samples and laser
# ------------------------------------------------------------------------------

set core_edge [at_mean_arrival clk_core]

set_input_delay  {*}$core_edge -max 5.3 [get_ports {adc_as_data* adc_st_data*}]
set_input_delay  {*}$core_edge -min 0.4 [get_ports {adc_as_data* adc_st_data*}]

set_output_delay {*}$core_edge -max 6.5 [get_ports {laser_trig laser_code}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {laser_trig laser_code}]

# ------------------------------------------------------------------------------
#  clk_host: host stream
# ------------------------------------------------------------------------------

set host_edge [at_mean_arrival clk_host]

set_output_delay {*}$host_edge -max  9.0 [get_ports {host_data* host_valid host_last}]
set_output_delay {*}$host_edge -min  0.0 [get_ports {host_data* host_valid host_last}]

set_input_delay  {*}$host_edge -max 10.0 [get_ports host_ready]
set_input_delay  {*}$host_edge -min  0.0 [get_ports host_ready]

# ------------------------------------------------------------------------------
#  clk_ring: register ring
# ------------------------------------------------------------------------------

set ring_edge [at_mean_arrival clk_ring]

set_input_delay  {*}$ring_edge -max 16.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay  {*}$ring_edge -min  0.0 [get_ports {ring_in_data* ring_in_valid}]

set_output_delay {*}$ring_edge -max 16.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_edge -min  0.0 [get_ports {ring_out_data* ring_out_valid}]
