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

# Channel straps
# The core straps fall at the same place in every channel, one net's only,
# so the other net gets a strap of its own in each channel. Its rows are
# otherwise fed from one side, up to 60 um away.
if {[info exists channel_strap_net] && [llength $channels] > 1} {
  set channel_pitch [expr {[lindex $channels 1 0] - [lindex $channels 0 0]}]
  set channel_strap_start [expr {[lindex $channels 0 0] + $channel_strap_offset - $core_x}]
  add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -pitch $channel_pitch \
    -offset $channel_strap_start -nets $channel_strap_net -extend_to_boundary
}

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
# Joining stripes beside the hardened blocks
# ----------------------------------------------------------------------------

# Each block's straps, and the rows of each channel between two blocks, meet
# the rest of the grid only through the chip's TopMetal2 grid, which the
# block does not draw. One Metal5 stripe of each net in the rows north and
# south of the blocks crosses every TopMetal1 strap of its net and joins them
# by a via, so that each net is one piece within the level. The stripes sit
# between two rails, clear of the rails' via stacks.
set blocks [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $sram_cell ? $inst : [continue]}
}]
if {[llength $blocks] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set stripe_layer [[ord::get_db_tech] findLayer $macro_grid_layer]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows_y0 [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
  set rows_y1 [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
  set half_width [expr {round($macro_strap_width * $dbu / 2)}]
  set halo [expr {round($row_halo * $dbu)}]
  set blocks_y0 [tcl::mathfunc::min {*}[lmap inst $blocks {[$inst getBBox] yMin}]]
  set blocks_y1 [tcl::mathfunc::max {*}[lmap inst $blocks {[$inst getBBox] yMax}]]

  # The via that the SRAM grid uses where its Metal5 stripes of the same
  # width cross a strap
  set strap_dbu [expr {round($strap_width * $dbu)}]
  set joining_via {}
  foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq $macro_grid_layer && [[$via getTopLayer] getName] eq $strap_layer
        && [string match "*_${strap_dbu}_[expr {2 * $half_width}]_*" [$via getName]]} {
      set joining_via $via
    }
  }
  if {$joining_via eq {}} {
    error "pdn.tcl: no $macro_grid_layer to $strap_layer via of [expr {2 * $half_width}] by $strap_dbu nm in the grid"
  }

  # Row slots counted from the rows' origin: two below the blocks' halo and
  # two above it, one for each net on each side.
  set south_slots [list 0 1]
  set top_slot [expr {($rows_y1 - $rows_y0) / $row_height - 1}]
  set north_slots [list $top_slot [expr {$top_slot - 1}]]
  foreach {side slots} [list south $south_slots north $north_slots] {
    foreach slot $slots net_name [list $supply_net $ground_net] {
      set centre [expr {$rows_y0 + $slot * $row_height + $row_height / 2}]
      set y0 [expr {$centre - $half_width}]
      set y1 [expr {$centre + $half_width}]
      if {($side eq "south" && $y1 > $blocks_y0 - $halo) || ($side eq "north" && $y0 < $blocks_y1 + $halo)} {
        error "pdn.tcl: no room for the $side joining stripe of $net_name beside the blocks"
      }
      set net [$block findNet $net_name]
      set swire [lindex [$net getSWires] 0]
      odb::dbSBox_create $swire $stripe_layer [$die xMin] $y0 [$die xMax] $y1 STRIPE
      set strap_centres {}
      foreach each_swire [$net getSWires] {
        foreach box [$each_swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer || [$box yMin] > $y0 || [$box yMax] < $y1} {
            continue
          }
          lappend strap_centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
      set strap_centres [lsort -integer -unique $strap_centres]
      foreach x $strap_centres {
        odb::dbSBox_create $swire $joining_via $x $centre STRIPE
      }
      set joins [llength $strap_centres]
      puts "pdn: $side joining stripe of $net_name at [expr {double($centre) / $dbu}] um, $joins straps joined"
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

# Each net must be one piece within the level, without counting on the
# chip's TopMetal2 grid to join its parts.
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net -floorplanning -error_file $level_dir/reports/2_pdn.$net.errors
}

write_stage 2_pdn
