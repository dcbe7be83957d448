# ============================================================================
# eco.tcl
# Driver upsizing on the routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 6_route
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
read_extracted $level_dir/reports/6_eco.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slew violations at every corner
# ----------------------------------------------------------------------------

# The routed repair extracts at one capacitance. Pins that break their slew
# limit on the scaled parasitics get the driver of their net one size up,
# which moves no wire but the driver's own.
proc slew_violators {corner} {
  global level_dir
  set file $level_dir/reports/6_eco.slew_$corner.rpt
  report_check_types -max_slew -violators -corner $corner > $file
  set in [open $file]
  set text [read $in]
  close $in
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc larger_master {master} {
  global dont_use_cells
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [$master getName] -> family size]} {
    return {}
  }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [[ord::get_db] findMaster ${family}_$bigger] ne "NULL"} {
      return ${family}_$bigger
    }
  }
  return {}
}

set resized {}
set new_masters {}
foreach corner $corners {
  foreach pin [slew_violators $corner] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || [lsearch -exact $resized $inst] >= 0} {
        continue
      }
      set master [larger_master [$inst getMaster]]
      if {$master eq {}} {
        error "eco: $pin breaks its slew limit at $corner, and [$inst getName] has no larger size"
      }
      puts "eco: $pin over its slew limit at $corner, [$inst getName] [[$inst getMaster] getName] -> $master"
      lappend resized $inst
      lappend new_masters $master
    }
  }
}

# ----------------------------------------------------------------------------
# Legalisation and routing of the changed nets
# ----------------------------------------------------------------------------

if {[llength $resized] > 0} {
  foreach inst [$block getInsts] {
    dict set before $inst [$inst getLocation]
  }
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  remove_fillers
  global_route -start_incremental
  foreach inst $resized master $new_masters {
    replace_cell [$inst getName] $master
  }
  detailed_placement -max_displacement $max_displacement
  check_placement -verbose -report_file_name $level_dir/reports/6_eco.placement.rpt

  # Every net of a resized or moved cell loses its wires and is routed again
  set touched {}
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
      continue
    }
    if {[lsearch -exact $resized $inst] < 0 && [dict get $before $inst] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  puts "eco: [llength $resized] drivers resized, [llength $touched] nets routed again"

  route_in_detail $level_dir/reports/6_eco.drc.rpt eco
  filler_placement $fill_cells
  global_connect
} else {
  puts "eco: no pin over its slew limit"
}

write_stage 6_eco
