# Constraints of the bad clock case: a 2 ns clock that its data path misses.
create_clock -name clk_core -period 2.0 [get_ports clk_core]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0.2 -clock clk_core [get_ports data_in]
set_output_delay 0.2 -clock clk_core [get_ports data_out]
