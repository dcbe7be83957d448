# ============================================================================
# trunk.tcl
# Clock trunk from the clk_core port to the four slices
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 4_detail_place
source $level_dir/floorplan/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc um {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

# ----------------------------------------------------------------------------
# Sinks of the port
# ----------------------------------------------------------------------------

set port_net [[$block findBTerm $clock_port] getNet]
set port_box [[$block findBTerm $clock_port] getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set slice_pins {}
set top_sinks {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
    set box [$iterm getBBox]
    lappend slice_pins [list [expr {[$box xMin] / double($dbu)}] $iterm]
  } else {
    lappend top_sinks $iterm
  }
}
set slice_pins [lsort -real -index 0 $slice_pins]
if {[llength $slice_pins] != $slice_count || [llength $channels] != $slice_count} {
  error "trunk: [llength $slice_pins] slice clock pins and [llength $channels] channels, $slice_count expected"
}

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------

set trunk_nets {}

proc add_cell {master name x y input_net} {
  global block db trunk_nets
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend trunk_nets $net
  return $net
}

set root_net [add_cell $trunk_cell trunk_root $trunk_root_x $trunk_y $port_net]

# A hop in each channel drives the next channel and its slice's entry
set input_net $root_net
set entries {}
set hop_nets {}
foreach channel $channels slice_pin $slice_pins {
  lassign $channel x0 x1
  set index [llength $entries]
  set hop_net [add_cell $trunk_cell trunk_hop_$index [expr {($x0 + $x1) / 2.0 - 4.0}] \
    [expr {$trunk_y + $trunk_hop_offset}] $input_net]
  set entry_net [add_cell $trunk_entry_cell trunk_entry_$index [expr {$x1 - 6.0}] $trunk_y $hop_net]
  set pin [lindex $slice_pin 1]
  $pin disconnect
  $pin connect $entry_net
  lappend entries [list trunk_entry_$index $pin $x0 $x1]
  lappend hop_nets $hop_net
  set input_net $hop_net
}

# ----------------------------------------------------------------------------
# Top sinks by region
# ----------------------------------------------------------------------------

# The top's own sinks lie in the top region and in the four channels. Each
# region takes its clock from the trunk close by: the top region from the
# root, a channel from its hop.
proc region_of {x} {
  global channels
  set region top
  foreach channel $channels {
    lassign $channel x0 x1
    if {$x > $x0 - 20.0} {
      set region [lsearch $channels $channel]
    }
  }
  return $region
}

proc pin_x {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

proc load_centre {loads} {
  global dbu
  set x 0.0
  set y 0.0
  foreach load $loads {
    set box [$load getBBox]
    set x [expr {$x + [pin_x $load] / [llength $loads]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $loads]}]
  }
  return [list $x $y]
}

# A clock gate whose loads spread over several regions is copied into each
# further region, with the same enable and test enable, so that no gated
# tree runs the length of the strip. The gate itself serves the region that
# holds most of its loads. A gate that placement left near a region's edge,
# away from most of its loads, is moved to their centre, so that SRAM clock
# pins stay on the gate that the RTL names.
set gate_master [$db findMaster sg13g2_slgcp_1]
set clones 0
set moved 0
foreach iterm $top_sinks {
  set gate [$iterm getInst]
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set own [region_of [pin_x $iterm]]
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_region [dict create]
  foreach load [$gated_net getITerms] {
    if {[$load getInst] ne $gate && ([$load isInputSignal] || [[$load getMTerm] getSigType] eq "CLOCK")} {
      dict lappend by_region [region_of [pin_x $load]] $load
    }
  }
  set home $own
  set most [expr {[dict exists $by_region $own] ? [llength [dict get $by_region $own]] : 0}]
  dict for {region loads} $by_region {
    if {[llength $loads] > $most} {
      set home $region
      set most [llength $loads]
    }
  }
  if {$home ne $own} {
    lassign [load_centre [dict get $by_region $home]] x y
    $gate setLocation [um $x] [um $y]
    incr moved
  }
  set away [dict remove $by_region $home]
  dict for {region loads} $away {
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_region_$region"]
    lassign [load_centre $loads] x y
    $clone setLocation [um $x] [um $y]
    $clone setPlacementStatus PLACED
    foreach pin {GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$clone getName]_net"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach load $loads {
      $load disconnect
      $load connect $clone_net
    }
    [$clone findITerm CLK] connect $port_net
    lappend top_sinks [$clone findITerm CLK]
    incr clones
  }
}

# Each region gets a tap for its free-running sinks and one for each clock
# gate, so that every group can be delayed on its own once its tree stands.
set taps {}
set groups [dict create]
foreach iterm $top_sinks {
  set region [region_of [pin_x $iterm]]
  set inst [$iterm getInst]
  set group [expr {[$inst getMaster] eq $gate_master ? [$inst getName] : "free"}]
  dict lappend groups [list $region $group] $iterm
}
# A channel's group is split into taps of at most clock_fanout sinks, in
# order of height, since the tree builder leaves a compact group on one net.
proc by_height {first second} {
  expr {[[$first getBBox] yMin] - [[$second getBBox] yMin]}
}
set tap_groups {}
dict for {key sinks} $groups {
  if {[lindex $key 0] eq "top" || [llength $sinks] <= $clock_fanout} {
    lappend tap_groups $key $sinks
    continue
  }
  set ordered [lsort -command by_height $sinks]
  for {set first 0} {$first < [llength $ordered]} {incr first $clock_fanout} {
    lappend tap_groups $key [lrange $ordered $first [expr {$first + $clock_fanout - 1}]]
  }
}
# A hop drives the next hop, its slice's entry and its channel's taps. A
# channel with more taps than the fanout limit leaves room for takes them
# from a branch buffer beside its hop.
set tap_counts [dict create]
foreach {key sinks} $tap_groups {
  dict incr tap_counts [lindex $key 0]
}
set tap_sources [dict create top $root_net]
dict for {region count} $tap_counts {
  if {$region eq "top"} {
    continue
  }
  set hop_net [lindex $hop_nets $region]
  if {$count + 2 > $clock_fanout} {
    lassign [lindex $channels $region] x0 x1
    set hop_net [add_cell $trunk_cell trunk_branch_$region [expr {($x0 + $x1) / 2.0 + 4.0}] \
      [expr {$trunk_y + $trunk_hop_offset}] $hop_net]
  }
  dict set tap_sources $region $hop_net
}

set tap_index 0
foreach {key sinks} $tap_groups {
  lassign $key region group
  set source [dict get $tap_sources $region]
  if {$region eq "top"} {
    set x $trunk_tap_x
  } else {
    lassign [lindex $channels $region] x0 x1
    set x [expr {($x0 + $x1) / 2.0}]
  }
  set y [expr {$trunk_y - 3 * $trunk_hop_offset}]
  if {$region ne "top"} {
    set y [expr {[[[lindex $sinks 0] getBBox] yMin] / double($dbu)}]
  }
  if {$group ne "free"} {
    set box [[lindex $sinks 0] getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
  }
  set tap_net [add_cell $trunk_entry_cell trunk_tap_$tap_index $x $y $source]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend taps [list trunk_tap_$tap_index $region $group [llength $sinks]]
  incr tap_index
}
puts "trunk: $clones gate copies, $moved gates moved, [llength $taps] taps: [lmap tap $taps {lrange $tap 1 end}]"

detailed_placement -max_displacement $max_displacement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

proc entry_arrivals {corner} {
  global entries block
  set times {}
  foreach entry $entries {
    lassign $entry name pin
    set inst [$pin getInst]
    lappend times [clock_arrival [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] $corner]
  }
  return $times
}

proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# The wire rule goes on first, since it sets the trunk's wire delay. Pads
# scale with the corner and wire does not, so each pad goes to the earliest
# entry of the corner with the wider spread, and the last one is taken
# back if it made the worse corner worse.
create_ndr -name $trunk_rule -width *2 -spacing *2
foreach net $trunk_nets {
  if {![string match trunk_tap_* [$net getName]]} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
  }
}
assign_ndr -ndr $trunk_rule -net [$port_net getName]

set_propagated_clock [all_clocks]
set pads 0
set worst_spread Inf
for {set round 0} {$round < 60} {incr round} {
  estimate_parasitics -placement
  set slow_times [entry_arrivals $setup_corner]
  set fast_times [entry_arrivals $hold_corner]
  set spread_now [expr {max([spread $slow_times], [spread $fast_times])}]
  if {$spread_now >= $worst_spread} {
    remove_buffers [list [get_full_name $pad]]
    incr pads -1
    detailed_placement -max_displacement $max_displacement
    estimate_parasitics -placement
    set slow_times [entry_arrivals $setup_corner]
    set fast_times [entry_arrivals $hold_corner]
    break
  }
  set worst_spread $spread_now
  if {$spread_now <= $trunk_entry_spread} {
    break
  }

  set times [expr {[spread $slow_times] >= [spread $fast_times] ? $slow_times : $fast_times}]
  set earliest [lsearch -real $times [tcl::mathfunc::min {*}$times]]
  lassign [lindex $entries $earliest] name pin x0 x1
  set pad [insert_buffer -buffer_cell $trunk_pad_cell -load_pins [get_pins $name/A] \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {$trunk_y - 2 * $trunk_hop_offset}]] \
    -buffer_name trunk_pad_$earliest -net_name trunk_pad_net_$earliest]
  assign_ndr -ndr $trunk_rule -net [get_full_name [get_nets -of_objects [get_pins [get_full_name $pad]/X]]]
  incr pads
  detailed_placement -max_displacement $max_displacement
}
puts "trunk: $pads pads, slice entries at [lmap time $slow_times {format %.3f $time}] ns (slow),\
  [lmap time $fast_times {format %.3f $time}] ns (fast)"

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
set slow_times [entry_arrivals $setup_corner]
set fast_times [entry_arrivals $hold_corner]
set out [open $level_dir/reports/5_trunk.rpt w]
puts $out "corner\t[join [lmap entry $entries {lindex $entry 0}] \t]\tspread"
puts $out "$setup_corner\t[join [lmap time $slow_times {format %.3f $time}] \t]\t[format %.3f [spread $slow_times]]"
puts $out "$hold_corner\t[join [lmap time $fast_times {format %.3f $time}] \t]\t[format %.3f [spread $fast_times]]"
close $out
puts "trunk: entry spread [format %.3f [spread $slow_times]] ns slow, [format %.3f [spread $fast_times]] ns fast"

# ----------------------------------------------------------------------------
# Trees below the trunk
# ----------------------------------------------------------------------------

# The top's trees are built on each tap, behind each clock gate, and on the
# other two clocks. The trunk itself stays as drawn.
set tree_nets {}
foreach tap $taps {
  lappend tree_nets "[lindex $tap 0]_net"
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach port {clk_host clk_ring} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
file mkdir $level_dir/trunk
set out [open $level_dir/trunk/taps.tcl w]
puts $out "set tree_nets [list $tree_nets]"
puts $out "set trunk_taps [list $taps]"
puts $out "set slice_entries [list [lmap entry $entries {lindex $entry 0}]]"
close $out

write_stage 5_trunk
