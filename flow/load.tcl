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
  if {[info exists slice_master]} {
    read_liberty -corner $corner $::env(SLICE_DIR)/abstract/${slice_master}_$corner.lib
  }
}

proc read_physical_views {} {
  global tech_lef cell_lef sram_lef slice_master
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  if {[info exists slice_master]} {
    read_lef $::env(SLICE_DIR)/abstract/$slice_master.lef
  }
}

# ----------------------------------------------------------------------------
# Timing set-up
# ----------------------------------------------------------------------------

# Resistance of each cut layer in a technology LEF, in ohms per cut
proc lef_cut_resistance {lef} {
  set in [open $lef]
  set layer {}
  set cut 0
  set resistance {}
  foreach line [split [read $in] "\n"] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {$layer ne {} && [lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut && [string is double -strict [lindex $words 1]]} {
          dict set resistance $layer [lindex $words 1]
        }
      }
      END {
        if {[lindex $words 1] eq $layer} {
          set layer {}
          set cut 0
        }
      }
    }
  }
  close $in
  if {[dict size $resistance] == 0} {
    error "load.tcl: no cut layer with a resistance in $lef"
  }
  return $resistance
}

# Extracted parasitics, each loaded corner with its capacitance scale
proc read_extracted {spef} {
  global rcx_rules corners wire_cap_scale
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  write_spef $spef
  set in [open $spef]
  set text [read $in]
  close $in
  foreach corner $corners {
    set scaled [file rootname $spef].$corner.spef
    if {![regsub -line {^\*C_UNIT\s+1\s+PF\s*$} $text "*C_UNIT [dict get $wire_cap_scale $corner] PF" scaled_text]} {
      error "load.tcl: no '*C_UNIT 1 PF' line in $spef"
    }
    set out [open $scaled w]
    puts -nonewline $out $scaled_text
    close $out
    read_spef -corner $corner $scaled
  }
}

proc read_timing {} {
  global sdc_file ocv_late ocv_early
  read_sdc $sdc_file
  # The platform's wire file sets each cut layer to a tenth of the technology
  # LEF's resistance, and the databases keep what it set. Extraction is to
  # read the LEF's cuts, as sign-off does: with the file's, the long nets of
  # the top read up to 1 ns faster than at sign-off.
  if {[info exists ::env(RC_FILE)] && [file exists $::env(RC_FILE)]} {
    source $::env(RC_FILE)
  }
  dict for {name ohms} [lef_cut_resistance $::tech_lef] {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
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
  # Stage names sort in flow order, so the spares are checked from their
  # own stage on.
  if {[string compare $name 2_spares] >= 0} {
    check_spares $level_dir/spares.tsv
  }
  write_db $level_dir/$name.odb
  write_def $level_dir/$name.def
}

# A detailed route that stops with violations left is followed by another
# call, which goes on from its wires. Violations after the last call stop the
# stage, which first saves the database under the name given, if any.
proc route_in_detail {report tag {saved ""}} {
  global route_rounds
  for {set round 1} {$round <= $route_rounds} {incr round} {
    file delete -force $report
    detailed_route -output_drc $report -verbose 1
    set in [open $report]
    set markers [regexp -all {violation type} [read $in]]
    close $in
    puts "$tag: detailed route call $round, $markers violations"
    if {$markers == 0} {
      return
    }
  }
  if {$saved ne ""} {
    write_db $saved
  }
  error "$tag: $markers violations left after $route_rounds calls, see $report"
}

# Cells that a placement left over a slice or in a channel go back to the
# top region's east edge, level with where they stood. Returns their count.
proc return_to_region {fences} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region_edge [expr {round([lindex $fences 0 0] * $dbu)}]
  set returned 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x + [[$inst getMaster] getWidth] > $region_edge} {
      $inst setLocation [expr {$region_edge - [[$inst getMaster] getWidth]}] $y
      incr returned
    }
  }
  return $returned
}

# An abstract's TopMetal1 between the straps, one spacing clear of each
# strap pin. The straps and their vias leave the database, so that they
# stand in the abstract as pins alone and the level above can run its own
# straps over them. Returns the straps found.
proc strap_obstructions {die_x0 die_y0 die_x1 die_y1} {
  global supply_net ground_net strap_layer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strap_spacing 1.64
  set strap_edges {}
  foreach net [list $supply_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getTopLayer] getName] eq $strap_layer} {
            odb::dbSBox_destroy $box
          }
        } elseif {[[$box getTechLayer] getName] eq $strap_layer} {
          lappend strap_edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  set strap_edges [lsort -unique -real -index 0 $strap_edges]
  set free_from $die_x0
  foreach edge $strap_edges {
    lassign $edge strap_x0 strap_x1
    if {$strap_x0 - $strap_spacing > $free_from} {
      create_obstruction -region [list $free_from $die_y0 [expr {$strap_x0 - $strap_spacing}] $die_y1] \
        -layer $strap_layer
    }
    set free_from [expr {max($free_from, $strap_x1 + $strap_spacing)}]
  }
  if {$free_from < $die_x1} {
    create_obstruction -region [list $free_from $die_y0 $die_x1 $die_y1] -layer $strap_layer
  }
  return $strap_edges
}

# Spares against the list of their stage: each one kept, in place, fixed,
# and wired to its own tie nets alone
proc check_spares {file} {
  set block [ord::get_db_block]
  set faults {}
  set listed 0
  set stream [open $file]
  foreach line [split [string trimright [read $stream] "\n"] "\n"] {
    set fields [split $line "\t"]
    lassign $fields name master x y orient
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name lost"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is now a [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient
        || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name moved or released ([$inst getLocation] [$inst getOrient] [$inst getPlacementStatus])"
    }
    foreach pin [lrange $fields 5 end] {
      lassign [split $pin =] pin_name net_name
      set net [[$inst findITerm $pin_name] getNet]
      set now [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {$now ne $net_name} {
        lappend faults "$name/$pin_name on '$now', listed on '$net_name'"
      }
    }
  }
  close $stream
  set found 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr found
    }
  }
  if {$found != $listed} {
    lappend faults "$found spare cells in the design, $listed listed"
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]]} {
          lappend faults "[$net getName] reaches [[$iterm getInst] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend faults "[$net getName] reaches a port"
      }
      if {[$block findInst [$net getName]] ne "NULL"} {
        lappend faults "[$net getName] is also the name of an instance"
      }
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "spares: FAIL $fault"
  }
  if {[llength $faults] > 0} {
    error "spares: [llength $faults] faults against $file"
  }
  puts "spares: $listed spare cells as placed and wired"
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

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Rising arrival at a pin for one corner, midway between early and late
proc clock_arrival {pin corner} {
  global corners
  set scene [lindex [sta::scenes] [lsearch $corners $corner]]
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# The slice's own clock latency at one corner, as its views were written:
# the earliest and the latest of its registers and banks
proc slice_latency {corner} {
  set in [open $::env(SLICE_DIR)/reports/8_abstract_$corner.latency.rpt]
  set text [read $in]
  close $in
  regexp {([0-9.]+)\s+([0-9.]+)\s+latency} $text -> low high
  return [list $low $high]
}

# Insertion and skew over every core sink, each slice's sinks counted from
# its entry through the slice's own earliest and latest latency, and the
# spread of the four slice entries.
proc report_trunk {file} {
  global corners clock_port slice_entries
  set out [open $file w]
  puts $out "corner  insertion_ns  skew_ns  entry_spread_ns  top_min_ns  top_max_ns  slice_sinks_ns  entries_ns"
  foreach corner $corners {
    set top_times {}
    foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
      if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend top_times [clock_arrival $pin $corner]
      }
    }
    set entry_times {}
    foreach entry $slice_entries {
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $entry/X]]] {
        if {[get_property $pin lib_pin_name] eq $clock_port} {
          lappend entry_times [clock_arrival $pin $corner]
        }
      }
    }
    lassign [slice_latency $corner] low high
    set all_times $top_times
    foreach time $entry_times {
      lappend all_times [expr {$time + $low}] [expr {$time + $high}]
    }
    set first [tcl::mathfunc::min {*}$all_times]
    set last [tcl::mathfunc::max {*}$all_times]
    puts -nonewline $out [format "%-6s  %12.3f  %7.3f  %15.3f  %10.3f  %10.3f  %14.3f" $corner $last [expr {$last - $first}] \
      [expr {[tcl::mathfunc::max {*}$entry_times] - [tcl::mathfunc::min {*}$entry_times]}] \
      [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] \
      [expr {[tcl::mathop::+ {*}$entry_times] / [llength $entry_times] + ($low + $high) / 2.0}]]
    puts $out "  [lmap time $entry_times {format %.3f $time}]"
  }
  close $out
}
