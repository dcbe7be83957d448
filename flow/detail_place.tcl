# ============================================================================
# detail_place.tcl
# Electrical repair, legal placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 3_scan
source $level_dir/floorplan/plan.tcl

# Transport flops held in their channels are legalized with the rest. The
# spares stay where their stage fixed them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"
      && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Channel repeaters
# ----------------------------------------------------------------------------

# No cell can stand over a slice, so a net that crosses one gets a repeater
# in each channel that it passes, driving all that lies beyond. The chain is
# built from the far end back towards the driver. Clock nets are left to
# the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
set channel_repeaters {}
set crossings {}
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
  set wanted 0.0
  foreach sink $sinks {
    set wanted [expr {$wanted + [lindex $sink 1] / [llength $sinks]}]
  }
  lappend crossings [list $driver_x $sinks $crossed $wanted]
}

# Over a slice the corridor and the bands north and south are the only
# ways. Each net gets a lane of its own, in the order of the heights that
# its sinks ask for: the lowest share in the south band, the highest in the
# north band and the rest spread over the corridor's height, so that no
# edge of the corridor crowds. The repeaters of a band's nets stand in the
# band's rows within the channels.
if {[llength $slice_corridor] == 2 && [llength $crossings] > 0} {
  lassign $slice_corridor corridor_y0 corridor_y1
  set count [llength $crossings]
  set band_count [expr {int($count * $band_lane_share)}]
  set south_y [expr {[lindex $bands 0 3] - $row_height}]
  set north_y [expr {[lindex $bands 1 1]}]
  set lane_low [expr {$corridor_y0 + 2 * $row_height}]
  set lane_step [expr {($corridor_y1 - 2 * $row_height - $lane_low) / ($count - 2 * $band_count)}]
  set lane 0
  set crossings [lmap crossing [lsort -real -index 3 $crossings] {
    if {$lane < $band_count} {
      set y [expr {$south_y - ($lane % $band_rows) * $row_height}]
    } elseif {$lane >= $count - $band_count} {
      set y [expr {$north_y + (($count - 1 - $lane) % $band_rows) * $row_height}]
    } else {
      set y [expr {$lane_low + ($lane - $band_count + 0.5) * $lane_step}]
    }
    incr lane
    lset crossing 3 $y
  }]
  puts "detail_place: $count nets on lanes, $band_count in each band"
}

foreach crossing $crossings {
  lassign $crossing driver_x sinks crossed lane_y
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
    set y $lane_y
    if {[llength $slice_corridor] != 2} {
      set y 0.0
      foreach sink $far {
        set y [expr {$y + [lindex $sink 1] / [llength $far]}]
      }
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

# A net that spans a slice keeps its wire as the chain left it. Repair would
# buffer it over the slice, where the nearest free site can lie hundreds of
# microns from the wire.
set slice_spans [lmap place $macro_places {
  expr {[string match u_slice_* [lindex $place 0]] ? [list [lindex $place 5 0] [lindex $place 5 2]] : [continue]}
}]
set kept_nets 0
set free_nets {}
foreach net [expr {[llength $slice_spans] > 0 ? [$block getNets] : {}}] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"
      || $clock_port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
    continue
  }
  # A gated clock across the slices gets a copy of its gate in each channel
  # at the trunk stage
  if {"GCLK" in [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}]} {
    continue
  }
  set xs [concat [lmap iterm [$net getITerms] {[$iterm getBBox] xMin}] \
    [lmap bterm [$net getBTerms] {[$bterm getBBox] xMin}]]
  if {[llength $xs] < 2} {
    continue
  }
  set low [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}]
  set high [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]
  set spans 0
  foreach span $slice_spans {
    lassign $span x0 x1
    if {$low < $x0 && $high > $x1} {
      set spans 1
    }
  }
  if {$spans && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 1
    incr kept_nets
  } else {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq ""} {
      error "detail_place: net [$net getName] not found for timing"
    }
    lappend free_nets $sta_net
  }
}
puts "detail_place: $kept_nets nets over the slices kept as wired"

# Nets that cross no slice, the last legs to the region's cells among them,
# take any layer again
if {[llength $free_nets] > 0} {
  set_net_routing -reset $free_nets
}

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

write_stage 4_detail_place
