# Functional constraints of the top without clk_core, for scripts/idle_power.
create_clock -name clk_host -period 20.000 [get_ports clk_host]
create_clock -name clk_ring -period 40.000 [get_ports clk_ring]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
