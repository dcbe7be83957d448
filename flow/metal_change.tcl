# ============================================================================
# metal_change.tcl
# Spare cells wired in on the routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(START_DB)
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(CHANGE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells before the change
# ----------------------------------------------------------------------------

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set before [cell_places $block]
set wired_before 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired_before
  }
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# Spares and their tie nets are dont_touch from their own stage on, so each
# pin is released for the edit and the spare is held again after it.
set touched {}
proc move_pin {inst pin_name net_name} {
  global block touched
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal_change: [$inst getName] has no pin $pin_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend touched $old
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "metal_change: new net $net_name"
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend touched $net
  set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
  puts "metal_change: [$inst getName]/$pin_name $from -> $net_name"
}

global_route -start_incremental

foreach entry $eco_spares {
  lassign $entry name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_change: no spare $name"
  }
  $inst setDoNotTouch 0
  foreach {pin_name net_name} $pins {
    move_pin $inst $pin_name $net_name
  }
  $inst setDoNotTouch 1
}
foreach entry $eco_rewired {
  lassign $entry name pin_name net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_change: no cell $name"
  }
  move_pin $inst $pin_name $net_name
}

# Tie nets of the spares stay dont_touch
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
puts "metal_change: [llength $rerouted] nets to route: [lsort $rerouted]"

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

route_in_detail $level_dir/reports/8_metal_change.drc.rpt metal_change

# ----------------------------------------------------------------------------
# Cells after the change
# ----------------------------------------------------------------------------

# A metal-only change adds, removes, moves and resizes nothing, antenna
# diodes included.
set after [cell_places $block]
set faults {}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    lappend faults "$name removed"
  } elseif {[dict get $after $name] ne $place} {
    lappend faults "$name changed: $place -> [dict get $after $name]"
  }
}
dict for {name place} $after {
  if {![dict exists $before $name]} {
    lappend faults "$name added ([lindex $place 0])"
  }
}
foreach fault [lrange $faults 0 19] {
  puts "metal_change: FAIL $fault"
}
if {[llength $faults] > 0} {
  error "metal_change: [llength $faults] cells added, removed, moved or resized"
}
puts "metal_change: [dict size $after] cells as before, [llength $rerouted] nets routed again"

write_stage 8_metal_change
