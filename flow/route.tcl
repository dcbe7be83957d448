# ============================================================================
# route.tcl
# Global route, overflow check, detailed route, antennas and fill
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 5_clock_tree
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Diodes at the slices' pins
# ----------------------------------------------------------------------------

# The slice's abstract carries no antenna figures, so the nets across its
# edge get a diode beside each slice input, beside the gate that drives it
# and beside each gate that a slice output drives.
proc place_diode {name net x y} {
  global block db antenna_diode
  set diode [odb::dbInst_create $block [$db findMaster $antenna_diode] $name]
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  # A net kept from repair takes its diodes all the same
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
}

set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $sram_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[[$other_inst getMaster] isBlock]} {
        continue
      }
      if {[$iterm isInputSignal] && [$other isOutputSignal] || [$iterm isOutputSignal] && [$other isInputSignal]} {
        set box [$other_inst getBBox]
        place_diode "slice_diode_$diodes" $net [$box xMin] [$box yMin]
        incr diodes
      }
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      place_diode "slice_diode_$diodes" $net [expr {[$box xMin] - 4.0 * $dbu}] [$box yMin]
      incr diodes
    }
  }
}
if {$diodes > 0} {
  detailed_placement -max_displacement $max_displacement
  global_connect
  puts "route: $diodes diodes at the slices' pins"
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router writes its congestion report only where some gcell edge is
# over its adjusted capacity. Any such edge stops the flow, and the route is
# saved for review.
set congestion_report $level_dir/reports/6_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose
set overflow 0
if {[file exists $congestion_report]} {
  set in [open $congestion_report]
  set overflow [regexp -all {violation type} [read $in]]
  close $in
}
if {$overflow > 0} {
  write_db $level_dir/6_route_congested.odb
  error "route: $overflow gcell edges over capacity after global route, see $congestion_report"
}
puts "route: global route without overflow"

estimate_parasitics -global_routing
report_stage 6_global_route

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------

route_in_detail $level_dir/reports/6_route.drc.rpt route $level_dir/6_route_violations.odb

set violations [check_antennas -report_file $level_dir/reports/6_route.antenna.rpt]
if {$violations > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  route_in_detail $level_dir/reports/6_route.drc.rpt route $level_dir/6_route_violations.odb
  set violations [check_antennas -report_file $level_dir/reports/6_route.antenna.rpt]
}
puts "route: $violations antenna violations left"

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Where routed nets run longer than their estimates, limits, hold and setup
# are mended once more on extracted wires, and the router is asked again.
if {$routed_repair} {
  repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -design_args [list -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin] \
    -extract_args [list -ext_model_file $rcx_rules]
  route_in_detail $level_dir/reports/6_route.drc.rpt route $level_dir/6_route_violations.odb
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only, since the decap cells break the Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $level_dir/reports/6_route.placement.rpt

write_stage 6_route
