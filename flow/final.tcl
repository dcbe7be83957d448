# ============================================================================
# final.tcl
# Final database, DEF and extracted timing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 6_eco
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# The DEF is written before extraction, which drops the router's patches.
set final_dir $level_dir/final
file mkdir $final_dir
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose -report_file_name $level_dir/reports/7_final.placement.rpt
set antennas [check_antennas -report_file $level_dir/reports/7_final.antenna.rpt]
detailed_route -check_only -output_drc $level_dir/reports/7_final.drc.rpt
puts "final: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

read_extracted $final_dir/$level.spef
report_stage 7_final
report_clock_skew > $level_dir/reports/7_final.skew.rpt
report_clock_min_period > $level_dir/reports/7_final.period.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $hold_corner \
  > $level_dir/reports/7_final.limits_fast.rpt
set out [open $level_dir/reports/7_final.corners.rpt w]
puts $out "corner  setup_wns_ns  setup_tns_ns  hold_wns_ns  hold_tns_ns"
foreach corner $corners {
  puts $out [format "%-6s  %12.3f  %12.3f  %11.3f  %11.3f" $corner [worst_slack -max -corner $corner] \
    [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner] \
    [total_negative_slack -min -corner $corner]]
}
close $out

if {[file exists $level_dir/trunk/taps.tcl]} {
  source $level_dir/trunk/taps.tcl
  report_trunk $level_dir/reports/7_final.trunk.rpt
}

write_stage 7_final
