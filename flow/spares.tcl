# ============================================================================
# spares.tcl
# Spare cell groups, fixed before placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 2_pdn
source $level_dir/floorplan/plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set tie_master [$db findMaster $spare_tie]
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
  expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
}] 0]

# ----------------------------------------------------------------------------
# Rows for a group
# ----------------------------------------------------------------------------

# The row holding the point with the whole span, or none
proc row_for {x0 x1 y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y && [$box yMax] > $y} {
      return $row
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each group stands on two rows, its flop and tie cells on the upper and the
# gates on the lower. The gates' inputs are taken in order, the flop's D,
# CLK and RESET_B among them, so that the flop is held in reset with a low
# clock, and a tie cell drives no more than the library's fanout limit.
set record {}
set cells 0
foreach group $spare_groups {
  lassign $group name kind centre_x centre_y
  set masters [set spare_$kind]
  set flops [lmap master $masters {expr {[[$db findMaster $master] isSequential] ? $master : [continue]}}]
  set gates [lmap master $masters {expr {[[$db findMaster $master] isSequential] ? [continue] : $master}}]
  set inputs 0
  foreach master $masters {
    foreach mterm [[$db findMaster $master] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set upper [concat $flops [lrepeat $ties $spare_tie]]
  set lower $gates

  set width 0
  foreach line [list $upper $lower] {
    set line_width 0
    foreach master $line {
      incr line_width [[$db findMaster $master] getWidth]
    }
    set width [expr {max($width, $line_width)}]
  }
  set x0 [expr {round($centre_x * $dbu) - $width / 2}]
  set x1 [expr {$x0 + $width}]
  set y [expr {round($centre_y * $dbu)}]
  set upper_row [row_for $x0 $x1 $y]
  set lower_row [expr {$upper_row eq {} ? {} : [row_for $x0 $x1 [expr {$y - $row_dbu}]]}]
  if {$lower_row eq {}} {
    error "spares: no two rows for $name at $centre_x $centre_y um"
  }

  # Cells side by side from the site nearest the group's west edge
  set counts [dict create]
  set instances {}
  foreach line [list $upper $lower] row [list $upper_row $lower_row] {
    set row_x [[$row getBBox] xMin]
    set x [expr {$row_x + round(double($x0 - $row_x) / $site_dbu) * $site_dbu}]
    foreach master $line {
      set kind_name [regsub {^sg13g2_} [regsub {_[0-9]+$} $master {}] {}]
      set kind_name [expr {$master eq $spare_tie ? "tie" : $kind_name}]
      dict incr counts $kind_name
      set inst [odb::dbInst_create $block [$db findMaster $master] \
        ${name}_${kind_name}_[expr {[dict get $counts $kind_name] - 1}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend instances $inst
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      incr cells
    }
  }

  # Tie nets, each named after its tie cell. Instances and nets share one
  # name space in a Verilog module, so the name takes a suffix.
  set tie_nets {}
  foreach inst $instances {
    if {[[$inst getMaster] getName] eq $spare_tie} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm $tie_pin] connect $net
      lappend tie_nets $net
    }
  }
  set index 0
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $tie_nets [expr {$index / $spare_tie_fanout}]]
        incr index
      }
    }
  }
  lappend record {*}$instances
}

# Kept from repair once wired, supplies included. The flops stay free of
# dont_touch, since the tree builder stops at such a flop. They have no
# clock for it to build to, and the later stages' check holds them.
global_connect
foreach inst $record {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "spares: [llength $spare_groups] groups, $cells cells"

# ----------------------------------------------------------------------------
# Record for the later stages
# ----------------------------------------------------------------------------

# Every later stage compares the spares with this list when it saves its
# database, and fails where one is lost, moved or wired anew.
set out [open $level_dir/spares.tsv w]
foreach inst $record {
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] {*}$pins] "\t"]
}
close $out

write_stage 2_spares
