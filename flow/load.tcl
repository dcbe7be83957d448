# ============================================================================
# load.tcl
# Settings, views and constraints for every layout stage
# ============================================================================

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set sdc_file  $::env(SDC_FILE)
set flow_dir  [file dirname [info script]]

source $flow_dir/settings/common.tcl
source $flow_dir/settings/$level.tcl

file mkdir $level_dir/reports

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# A session may load fewer corners than the settings name, as the views of
# the slice are written one corner at a time.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach liberty [set ${corner}_liberty] {
    read_liberty -corner $corner $liberty
  }
  if {$level eq "dtsp_top"} {
    read_liberty -corner $corner $::env(SLICE_DIR)/abstract/dtsp_slice_$corner.lib
  }
}

proc read_physical_views {} {
  global tech_lef cell_lef sram_lef level
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  if {$level eq "dtsp_top"} {
    read_lef $::env(SLICE_DIR)/abstract/dtsp_slice.lef
  }
}

# ----------------------------------------------------------------------------
# Timing set-up
# ----------------------------------------------------------------------------

proc read_timing {} {
  global sdc_file ocv_late ocv_early
  read_sdc $sdc_file
  if {[info exists ::env(RC_FILE)] && [file exists $::env(RC_FILE)]} {
    source $::env(RC_FILE)
  }
  set_timing_derate -late $ocv_late
  set_timing_derate -early $ocv_early
  set_dont_use $::dont_use_cells
}

# ----------------------------------------------------------------------------
# Stages in and out
# ----------------------------------------------------------------------------

proc read_netlist {netlist} {
  global level
  read_physical_views
  read_verilog $netlist
  link_design $level
  read_timing
}

proc read_stage {name} {
  global level_dir signal_layers clock_layers
  read_db $level_dir/$name.odb
  read_timing
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc write_stage {name} {
  global level_dir
  write_db $level_dir/$name.odb
  write_def $level_dir/$name.def
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc stage_figures {name} {
  global level_dir setup_corner hold_corner
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set figures [dict create \
    stage $name \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    setup_wns_ns [format %.3f [worst_slack -max -corner $setup_corner]] \
    setup_tns_ns [format %.3f [total_negative_slack -max -corner $setup_corner]] \
    hold_wns_ns [format %.3f [worst_slack -min -corner $hold_corner]] \
    hold_tns_ns [format %.3f [total_negative_slack -min -corner $hold_corner]]]
  set out [open $level_dir/reports/$name.json w]
  puts $out "\{"
  set entries {}
  dict for {key value} $figures {
    if {[string is double -strict $value]} {
      lappend entries "  \"$key\": $value"
    } else {
      lappend entries "  \"$key\": \"$value\""
    }
  }
  puts $out [join $entries ",\n"]
  puts $out "\}"
  close $out
  return $figures
}

proc report_stage {name} {
  global level_dir setup_corner hold_corner worst_path_count
  set report $level_dir/reports/$name
  report_design_area
  report_checks -path_delay max -corner $setup_corner -fields {slew capacitance fanout} \
    -digits 3 > $report.setup.rpt
  report_checks -path_delay min -corner $hold_corner -fields {slew capacitance fanout} \
    -digits 3 > $report.hold.rpt
  report_checks -path_delay max -corner $setup_corner -group_path_count $worst_path_count \
    -format end -digits 3 > $report.setup_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    -corner $setup_corner > $report.limits.rpt
  set out [open $report.paths.tsv w]
  puts $out "slack_ns\tclock\tstartpoint\tendpoint"
  foreach path_end [find_timing_paths -path_delay max -corner $setup_corner \
                      -group_path_count $worst_path_count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    puts $out "[format %.3f [get_property $path_end slack]]\t$clock\t$start\t$end"
  }
  close $out
  set figures [stage_figures $name]
  puts "stage $name: [dict get $figures cells] cells, area [dict get $figures cell_area_um2] um2,\
    setup WNS [dict get $figures setup_wns_ns] ns TNS [dict get $figures setup_tns_ns] ns,\
    hold WNS [dict get $figures hold_wns_ns] ns"
}
