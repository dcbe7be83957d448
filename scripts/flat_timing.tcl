# ============================================================================
# flat_timing.tcl
# Worst setup and hold slack of one mode, flat
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set out [open $::env(TIMING_TABLE) w]
puts $out "corner\tcheck\tworst_ns\ttotal_ns\tfailing\tstartpoint\tendpoint"
puts $out "-\tperiod\t[get_property [get_clocks clk_core] period]\t-\t-\t-\t-"
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max -0.00001]
    set worst [lindex [find_timing_paths -path_delay $delay -scene $corner -sort_by_slack \
                         -group_path_count 1 -endpoint_path_count 1] 0]
    if {$worst eq ""} {
      error "no $check path at $corner"
    }
    set total [format %.4f [total_negative_slack -$delay -corner $corner]]
    puts $out [join [list $corner $check [format %.4f [get_property $worst slack]] $total [llength $paths] \
                       [get_full_name [get_property $worst startpoint]] \
                       [get_full_name [get_property $worst endpoint]]] \t]
  }
}
close $out
