# ==============================================================================
#  dtsp_top.flow.sdc        Top-level constraints for the layout flow
# ==============================================================================

# The layout times the functional constraints of the 100 MHz grade, which
# bind the 85 MHz grade too. scan_en and test_mode are left free, so that
# the shift paths through the scan inputs are timed and get hold repair too.
# Sign-off's modes hold both by case analysis.
source [file join [file dirname [info script]] dtsp_top.func_100mhz.sdc]

unset_case_analysis [get_ports {scan_en test_mode}]

# Shift data is captured at the tester's 50 ns, which sign-off's shift mode
# times, so here the scan data pins keep only their hold check. Timed at the
# functional periods, a chain that passes between the asynchronous clocks
# would read an edge pair a few ps apart.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins] > 0} {
  set_false_path -setup -to $scan_data_pins
}
