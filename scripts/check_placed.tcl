# ============================================================================
# check_placed.tcl
# Constraint, macro and supply checks on a placed stage
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

set stage  $::env(STAGE)
set report $::env(REPORT)
set stem   [file rootname $report]

read_stage $stage

set block [ord::get_db_block]
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -loops -generated_clocks > $report

# ----------------------------------------------------------------------------
# Supply pins on their nets
# ----------------------------------------------------------------------------

# Cells added after the power grid, such as repair buffers and lockup
# latches, must have joined the supply nets too.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] > 0} {
  lappend faults "[llength $loose] supply pins on no net, such as [lindex $loose 0]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The standard cells are legalized only at detailed placement, so they are
# taken out of this session, which is never saved, and check_placement and
# the grid check judge the macros and the spares, fixed from their own stage.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
if {[llength $macros] == 0} {
  lappend faults "no macro in $stage"
}

if {[catch {check_placement -verbose -report_file_name $stem.macros.json}]} {
  lappend faults "check_placement failed, see $stem.macros.json"
}

# check_placement leaves a macro's origin free, so the grid is checked here.
set grid [[ord::get_db_tech] getManufacturingGrid]
set dbu [$block getDbUnitsPerMicron]
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro [$inst getName] at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])\
      is off the [expr {double($grid) / $dbu}] um manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Without the unplaced standard cells the check covers the grid shapes and
# the macros' supply pins.
foreach net [list $supply_net $ground_net] {
  if {[catch {check_power_grid -net $net -error_file $stem.$net.grid.rpt}]} {
    lappend faults "net $net is not connected, see $stem.$net.grid.rpt"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report a]
foreach fault $faults {
  puts $out "Warning: $fault"
}
puts $out "check_placed: $stage, [llength $macros] macros, [llength $faults] macro or supply faults"
close $out
puts "check_placed: $stage, [llength $macros] macros, [llength $faults] macro or supply faults"
