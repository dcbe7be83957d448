# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after the first placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 3_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

# Names are kept as the database spells them.
proc db_name {cell} {
  global block
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [get_full_name $cell]]]
  }
  return [$inst getName]
}

set scan_masters [dict values $scan_flops]
set scan_domains [concat {*}[lmap group $scan_groups {lindex $group 0}]]
set domain_of [dict create]
foreach clock $scan_domains {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set name [db_name $cell]
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $domain_of $name]} {
      dict set domain_of $name $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $domain_of [$inst getName]]} {
    error "scan_stitch: [$inst getName] is clocked by none of $scan_domains"
  }
}

# ----------------------------------------------------------------------------
# Units in location order
# ----------------------------------------------------------------------------

# The stages of one synchronizer bit form a unit that stays together in
# stage order, so that each stage feeds only the next one in every mode.
set synchronizers {}
foreach pattern $synchronizer_cells {
  foreach cell [get_cells -quiet $pattern] {
    lappend synchronizers [db_name $cell]
  }
}
set synchronizers [lsort -unique $synchronizers]

proc unit_key {name} {
  if {[regexp {^(.*)\.sync_stage\[(\d+)\](.*)$} $name -> prefix stage rest]} {
    regsub {\$.*$} $rest {} rest
    return [list "$prefix.sync$rest" $stage]
  }
  if {[regexp {^(.*)\.release_(first|second)} $name -> prefix which]} {
    return [list "$prefix.release" [expr {$which eq "second"}]]
  }
  return [list $name 0]
}

proc centre {name} {
  global block dbu
  set box [[$block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Stripes run along rows or columns, and the order snakes through them,
# one clock domain after the other.
proc snake_order {clocks} {
  global domain_of scan_stripes scan_stripe
  set order {}
  foreach clock $clocks {
    set units [dict create]
    dict for {name domain} $domain_of {
      if {$domain eq $clock} {
        lassign [unit_key $name] key stage
        dict set units $key $stage $name
      }
    }
    set keyed {}
    dict for {key stages} $units {
      set members [lmap stage [lsort -integer [dict keys $stages]] {dict get $stages $stage}]
      lassign [centre [lindex $members 0]] x y
      if {$scan_stripes eq "rows"} {
        set stripe [expr {int(floor($y / $scan_stripe))}]
        set along [expr {$stripe % 2 ? -$x : $x}]
      } else {
        set stripe [expr {int(floor($x / $scan_stripe))}]
        set along [expr {$stripe % 2 ? -$y : $y}]
      }
      lappend keyed [list $stripe $along $members]
    }
    foreach unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Chains of equal length
# ----------------------------------------------------------------------------

# Each group of domains is cut into its share of chains. A cut moves on past
# synchronizer flops, so that no chain ends on one.
set chains {}
foreach group $scan_groups {
  lassign $group clocks chain_count
  set order [snake_order $clocks]
  set total [llength $order]

  # Flops of other domains go into the middle of the group's last chain, so
  # that every chain begins and ends in the home domain.
  set home [snake_order [list $scan_home]]
  set others [snake_order [lsearch -all -inline -not -exact $clocks $scan_home]]
  if {[llength $others] > 0} {
    set length [expr {$total / $chain_count}]
    set at [expr {$total - $length + ($length - [llength $others]) / 2}]
    set order [concat [lrange $home 0 [expr {$at - 1}]] $others [lrange $home $at end]]
  }
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {$chain == $chain_count - 1 ? $total : ($chain + 1) * $total / $chain_count}]
    while {$end < $total && [lindex $order [expr {$end - 1}]] in $synchronizers} {
      incr end
    }
    if {[lindex $order [expr {$end - 1}]] in $synchronizers} {
      error "scan_stitch: a chain of $clocks would end on a synchronizer flop"
    }
    lappend chains [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
}
if {[llength $chains] != [llength $scan_in_ports]} {
  error "scan_stitch: [llength $chains] chains for [llength $scan_in_ports] scan inputs"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst near} {
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A chain that passes into another clock domain goes through a latch that
# is open while the launching clock is low, so the next domain's flop sees
# the bit half a cycle later.
set lockup_master [$db findMaster $lockup_cell]
lassign [split $lockup_tie /] tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set lockups 0
set report [open $level_dir/reports/3_scan.chains.rpt w]
# The order of every element, for the shift simulation of the routed netlist
set order_file [open $level_dir/reports/3_scan.order.tsv w]
puts $order_file "scan_in\tscan_out\tposition\tkind\tinstance"
foreach chain $chains in_port $scan_in_ports out_port $scan_out_ports {
  set net [[$block findBTerm $in_port] getNet]
  set previous {}
  set position -1
  foreach name $chain {
    set inst [$block findInst $name]
    if {$previous ne {} && [dict get $domain_of $name] ne [dict get $domain_of [$previous getName]]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$lockups"]
      place_beside $latch $previous
      place_beside $tie $previous
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie $tie_pin]
      set net [output_net $latch Q]
      puts $report "lockup scan_lockup_$lockups after [$previous getName]"
      puts $order_file "$in_port\t$out_port\t[incr position]\tlockup\tscan_lockup_$lockups"
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    puts $order_file "$in_port\t$out_port\t[incr position]\tflop\t$name"
    set net [output_net $inst Q]
    set previous $inst
  }

  # The port's buffer is taken off its tie cell, which is removed once idle.
  set port_net [[$block findBTerm $out_port] getNet]
  set buffer [[lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie_inst [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie_inst
    odb::dbNet_destroy $tie_net
  }
  puts $report "chain $in_port -> $out_port: [llength $chain] flops, first [lindex $chain 0], last [lindex $chain end]"
}
close $report
close $order_file
puts "scan_stitch: [llength $chains] chains of [lmap chain $chains {llength $chain}] flops, $lockups lockup latches"

# ----------------------------------------------------------------------------
# Placement with the chains
# ----------------------------------------------------------------------------

# The fences of global placement hold again, and the transport flops stay
# where it left them.
source $level_dir/floorplan/plan.tcl
set fence_blockages [lmap fence $fences {create_blockage -region $fence}]
set place_options [list -density $place_density -random_seed $place_seed]
if {[info exists place_resize_overflow]} {
  lappend place_options -keep_resize_below_overflow $place_resize_overflow
}
global_placement -timing_driven -incremental {*}$place_options
foreach blockage $fence_blockages {
  odb::dbBlockage_destroy $blockage
}

# Cells left over a slice or in a channel go back to the top region's edge
if {[llength $fences] > 0} {
  puts "scan_stitch: [return_to_region $fences] cells returned to the top region"
}

estimate_parasitics -placement
report_stage 3_scan

write_stage 3_scan
