# ============================================================================
# detail_place.tcl
# Electrical repair, legal placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 3_scan
source $level_dir/floorplan/plan.tcl

# ----------------------------------------------------------------------------
# Channel repeaters
# ----------------------------------------------------------------------------

# No cell can stand over a slice, so a net that crosses one gets a repeater
# in each channel between two slices that it passes, driving all that lies
# beyond. The channel beside the top region gets none: a repeater there
# stands within its width of the region's own cells, and the corridor's nets
# all meet at its mouth. The chain is built from the far end back towards
# the driver. Clock nets are left to the tree.
set slice_x0 [tcl::mathfunc::min {*}[lmap place $macro_places {
  expr {[string match u_slice_* [lindex $place 0]] ? [lindex $place 1] : [continue]}
}] inf]
set channels [lmap channel $channels {expr {[lindex $channel 0] > $slice_x0 ? $channel : [continue]}}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
set channel_repeaters {}
foreach net [expr {[llength $channels] > 0 ? [$block getNets] : {}}] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } else {
      lappend sinks $pin
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] {}]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $pin
    } else {
      lappend sinks $pin
    }
  }
  if {$driver eq {} || [llength $sinks] == 0} {
    continue
  }
  set driver_x [lindex $driver 0]

  # Channels between the driver and its farthest sink, far end first
  set crossed {}
  foreach channel $channels {
    lassign $channel x0 x1
    set beyond 0
    foreach sink $sinks {
      set x [lindex $sink 0]
      if {($driver_x < $x0 && $x > $x1) || ($driver_x > $x1 && $x < $x0)} {
        set beyond 1
      }
    }
    if {$beyond} {
      lappend crossed $channel
    }
  }
  if {[llength $crossed] == 0 || [lindex $sinks 0 2] eq {}
      || [get_property [get_pins [lindex $sinks 0 2]] is_clock]} {
    continue
  }
  set crossed [lsort -real -index 0 $crossed]
  if {$driver_x < [lindex $crossed 0 0]} {
    set crossed [lreverse $crossed]
  }

  foreach channel $crossed {
    lassign $channel x0 x1
    set far {}
    set near {}
    foreach sink $sinks {
      set x [lindex $sink 0]
      if {($driver_x < $x0 && $x > $x1) || ($driver_x > $x1 && $x < $x0)} {
        lappend far $sink
      } else {
        lappend near $sink
      }
    }
    # Output ports beyond a channel keep their wire
    if {[lsearch -exact -index 2 $far {}] >= 0} {
      continue
    }
    set y 0.0
    foreach sink $far {
      set y [expr {$y + [lindex $sink 1] / [llength $far]}]
    }
    set x [expr {($x0 + $x1) / 2.0}]
    set repeater [insert_buffer -buffer_cell $repeater_cell \
      -load_pins [get_pins [lmap sink $far {lindex $sink 2}]] \
      -location [list $x $y] -buffer_name channel_repeater -net_name channel_net]
    lappend channel_repeaters $repeater
    incr repeaters
    set sinks [concat $near [list [list $x $y "[get_full_name $repeater]/A"]]]
  }
}

# Timing repair would otherwise take the repeaters out and rebuffer the nets
# with the smallest cells that meet their estimates, which left a 4.4 mm scan
# net 7 ns long and short of its slack at sign-off.
foreach repeater $channel_repeaters {
  set_dont_touch $repeater
}
puts "detail_place: $repeaters channel repeaters"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets a buffer of its own. Clock inputs are left to
# the tree.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

# Long nets get a repeater at least every max_wire_length, so that the nets
# over the slices pick one up in each channel.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement -max_displacement $max_displacement
check_placement -verbose -report_file_name $level_dir/reports/4_detail_place.placement.rpt

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_detail_place

# ----------------------------------------------------------------------------
# Static IR estimate
# ----------------------------------------------------------------------------

# Default activities, no clock tree, and every strap pin fed by the chip's
# grid: an estimate against the level's share of the limit, not its figure
# for sign-off.
foreach net [list $supply_net $ground_net] {
  tee -file $level_dir/reports/4_detail_place.$net.ir.rpt \
    [list analyze_power_grid -net $net -corner $setup_corner -fed_at_ports]
}

write_stage 4_detail_place
