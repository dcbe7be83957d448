# ============================================================================
# pdn.tcl
# Power grid, macro grids and the Metal5 corridor
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 1_scan
source $level_dir/floorplan/plan.tcl

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

# The SRAM's array supply joins the core supply
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $supply_net -pin_pattern {^VDD!$}
add_global_connection -net $supply_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Straps are placed from the die origin, so the offset is taken back to the
# core's edge.
set core_x [lindex $core_area 0]
set strap_start [expr {fmod($strap_offset - $core_x + 100 * $strap_pitch, $strap_pitch)}]

define_pdn_grid -name core_grid -voltage_domains {CORE} -pins $strap_pins
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_start -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list $rail_layer $strap_layer]

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Metal5 stripes cross the SRAM's upright Metal4 supply pins and meet the
# straps above.
define_pdn_grid -name sram_grid -macro -cells $sram_cell -halo $row_halo
add_pdn_stripe -grid sram_grid -layer $macro_grid_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers [list Metal4 $macro_grid_layer]
add_pdn_connect -grid sram_grid -layers [list $macro_grid_layer $strap_layer]

pdngen

# ----------------------------------------------------------------------------
# Straps over hardened blocks
# ----------------------------------------------------------------------------

# The grid keeps its core straps off block instances, so over each slice the
# top's straps are drawn on the slice's own strap pins, from die edge to die
# edge, and exposed as pins like the rest.
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $strap_layer]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $sram_cell} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "pdn.tcl: block [$inst getName] is not in R0, its strap pins would be mirrored"
  }
  lassign [$inst getLocation] origin_x origin_y
  set drawn {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    set swire [lindex [$net getSWires] 0]
    set bterm [$block findBTerm [$net getName]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set x0 [expr {$origin_x + [$box xMin]}]
        set x1 [expr {$origin_x + [$box xMax]}]
        if {"$x0 $x1" in $drawn} {
          continue
        }
        lappend drawn "$x0 $x1"
        odb::dbSBox_create $swire $layer $x0 [$die yMin] $x1 [$die yMax] STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 [$die yMin] $x1 [$die yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Metal5 corridor
# ----------------------------------------------------------------------------

# Drawn after the grid, so that the via stacks of the rails pass through.
if {[llength $corridor] == 4} {
  create_obstruction -region $corridor -layer $corridor_layer
}

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

# The chip's TopMetal2 grid feeds every strap pin, so parts joined only
# through it count as joined.
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net -floorplanning -fed_at_ports -error_file $level_dir/reports/2_pdn.$net.errors
}

write_stage 2_pdn
