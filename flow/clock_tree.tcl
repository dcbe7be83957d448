# ============================================================================
# clock_tree.tcl
# Clock trees, timing repair behind them and legal placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

if {[info exists slice_master]} {
  read_stage 5_trunk
  source $level_dir/trunk/taps.tcl
} else {
  read_stage 4_detail_place
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Gate at the clock pin
# ----------------------------------------------------------------------------

if {$pin_clock_gate ne {}} {
  set gate [$block findInst $pin_clock_gate]
  set pin_box [[$block findBTerm $clock_port] getBBox]
  set gate_x [expr {[$pin_box xMax] + int(2.0 * $dbu)}]
  set gate_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  detailed_placement -max_displacement $max_displacement
  $gate setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set tree_args [list -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew]
if {[info exists tree_nets]} {
  lappend tree_args -clk_nets $tree_nets
}
if {[info exists tree_buffers]} {
  lappend tree_args -buf_list $tree_buffers
}
clock_tree_synthesis {*}$tree_args
estimate_parasitics -placement
report_clock_skew > $level_dir/reports/5_clock_tree.skew.rpt
report_clock_latency > $level_dir/reports/5_clock_tree.latency.rpt

# ----------------------------------------------------------------------------
# Top groups balanced to the slice sinks
# ----------------------------------------------------------------------------

# Each register is traced back through the clock network to its tap. A
# group's mean arrival is then raised to the slice sinks' by pads ahead of
# its tap, since the trees below the taps differ in depth.
proc tap_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] || [[$other getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {[string match trunk_tap_* [$driver getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
}

proc group_mean {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc slice_sink_mean {corner} {
  global slice_entries
  set total 0.0
  foreach entry $slice_entries {
    set total [expr {$total + [clock_arrival [get_pins $entry/X] $corner]}]
  }
  lassign [slice_latency $corner] low high
  return [expr {$total / [llength $slice_entries] + ($low + $high) / 2.0}]
}

if {[info exists trunk_taps]} {
  set_propagated_clock [all_clocks]
  set members [dict create]
  foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set tap [tap_of [$inst findITerm [get_property $pin lib_pin_name]]]
    if {$tap ne {}} {
      dict lappend members $tap $pin
    }
  }
  set target [slice_sink_mean $setup_corner]
  set tap_report {}
  dict for {tap pins} $members {
    set sample [lrange $pins 0 24]
    set mean [group_mean $sample $setup_corner]
    lassign [[$block findInst $tap] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

    # Delay cells while a whole one still fits below the target, then
    # small buffers to the nearest step. A buffer chain costs about four
    # times the power of a delay cell for the same delay, and it runs in
    # every phase, idle included.
    set delay_cells 0
    set step 0.0
    while {$delay_cells < 40 && $mean + $step <= $target} {
      set pad [insert_buffer -buffer_cell $tree_pad_cell -load_pins [get_pins $tap/A] -location $location \
        -buffer_name ${tap}_pad -net_name ${tap}_pad_net]
      incr delay_cells
      estimate_parasitics -placement
      set before $mean
      set mean [group_mean $sample $setup_corner]
      set step [expr {$mean - $before}]
      if {$mean > $target} {
        remove_buffers [list [get_full_name $pad]]
        incr delay_cells -1
        estimate_parasitics -placement
        set mean [group_mean $sample $setup_corner]
        break
      }
    }

    set trims 0
    set step 0.0
    while {$trims < 40 && $mean + $step / 2.0 < $target} {
      insert_buffer -buffer_cell $tree_trim_cell -load_pins [get_pins $tap/A] -location $location \
        -buffer_name ${tap}_trim -net_name ${tap}_trim_net
      incr trims
      estimate_parasitics -placement
      set before $mean
      set mean [group_mean $sample $setup_corner]
      set step [expr {$mean - $before}]
    }
    lappend tap_report [format "%-14s %5d sinks %3d delay cells %3d buffers  mean %.3f ns" $tap [llength $pins] \
      $delay_cells $trims $mean]
  }
  detailed_placement -max_displacement $max_displacement
  puts "clock_tree: top groups against slice sinks at [format %.3f $target] ns (slow)"
  puts [join $tap_report \n]
}

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The SRAM inputs hold the least margin once the trunk drives the slice's
# tree, so a macro input short of its own margin gets a delay cell beside it.
if {[info exists macro_hold_margin]} {
  set delayed 0
  set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell"] -filter "direction == input"]
  foreach pin $macro_inputs {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "INF" || $hold >= $macro_hold_margin || $setup < $macro_setup_reserve} {
      continue
    }
    set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
    insert_buffer -buffer_cell $macro_hold_cell -load_pins $pin \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name macro_hold -net_name macro_hold_net
    incr delayed
  }
  puts "clock_tree: $delayed macro inputs delayed for hold"
}
detailed_placement -max_displacement $max_displacement
check_placement -verbose -report_file_name $level_dir/reports/5_clock_tree.placement.rpt

estimate_parasitics -placement
report_stage 5_clock_tree
report_clock_skew > $level_dir/reports/5_clock_tree.skew_repaired.rpt

if {[info exists trunk_taps]} {
  report_trunk $level_dir/reports/5_clock_tree.trunk.rpt
}

# ----------------------------------------------------------------------------
# Static IR estimate
# ----------------------------------------------------------------------------

# Default activities and every strap pin fed by the chip's grid: an estimate
# against the level's share of the limit, not its figure for sign-off. It
# waits for the tree, since before it each clock gate's cell carries the
# switching of every sink of its region, which put 40 mV on the rail beside
# the slice's gate.
foreach net [list $supply_net $ground_net] {
  tee -file $level_dir/reports/5_clock_tree.$net.ir.rpt \
    [list analyze_power_grid -net $net -corner $setup_corner -fed_at_ports]
}

write_stage 5_clock_tree
