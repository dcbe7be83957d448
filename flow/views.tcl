# ============================================================================
# views.tcl
# Hand-off netlists, abstract and timing views of a level
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $level_dir/7_final.odb

set views     $::env(VIEWS)
set view_dir  $::env(VIEW_DIR)
set work_dir  $::env(WORK_DIR)
set corner    [lindex $corners 0]
file mkdir $view_dir $work_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Physical-only cells are fill, decap, taps and antenna diodes: every master
# without a signal pin, and the diode, which has one but no function.
if {"netlist" in $views} {
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {$signals == 0 || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
  write_verilog $view_dir/$level.physical.v
  write_verilog -remove_cells $physical $view_dir/$level.v
  puts "views: $level netlist without [join $physical {, }]"
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# As for the slice's own views, the model is written from a copy of the
# constraints without driving cells, which would add the clock driver's
# delay to every arc, and with the sign-off parasitics of the one corner
# loaded in this session.
if {"timing" in $views} {
  set sdc_copy $work_dir/sdc
  file mkdir $sdc_copy
  # A derivative's constraints source those of its shared level
  set sdc_levels [expr {[info exists shared_level] ? [list $level $shared_level] : [list $level]}]
  foreach file [concat {*}[lmap sdc_level $sdc_levels {glob [file dirname $sdc_file]/$sdc_level.*.sdc}]] {
    set in [open $file]
    set out [open $sdc_copy/[file tail $file] w]
    foreach line [split [read $in] "\n"] {
      if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $out $line
      }
    }
    close $in
    close $out
  }
  set sdc_file $sdc_copy/[file tail $sdc_file]
  set ::clock_tree_built 1
  read_timing
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)

  # The resets' clear arcs carry no path to a data pin, since each reset is
  # released through a synchronizer. Left in, they give the model a reset
  # setup through the datapath.
  set_disable_timing -from RESET_B -to Q [get_lib_cells {*/sg13g2_dfrbp* */sg13g2_sdfrbp*}]

  report_clock_latency > $work_dir/latency_$corner.rpt
  write_timing_model -corner $corner -library_name ${level}_$corner $view_dir/${level}_$corner.lib
  puts "views: $level timing model at $corner"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Written as the slice's: Metal1 is closed over the die, Metal2 to Metal5
# leave a strip along each edge that holds signal pins, and TopMetal1 is
# closed between the straps, which leave as supply pins. TopMetal2 stays
# free for the chip's grid. Nothing here is saved.
if {"abstract" in $views} {
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set die [$block getDieArea]
  set die_x0 [expr {double([$die xMin]) / $dbu}]
  set die_y0 [expr {double([$die yMin]) / $dbu}]
  set die_x1 [expr {double([$die xMax]) / $dbu}]
  set die_y1 [expr {double([$die yMax]) / $dbu}]
  set pin_depth 1.0

  set edges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] <= [$die xMin]} { lappend edges west }
        if {[$box xMax] >= [$die xMax]} { lappend edges east }
        if {[$box yMin] <= [$die yMin]} { lappend edges south }
        if {[$box yMax] >= [$die yMax]} { lappend edges north }
      }
    }
  }
  set open_x0 [expr {"west"  in $edges ? $die_x0 + $pin_depth : $die_x0}]
  set open_x1 [expr {"east"  in $edges ? $die_x1 - $pin_depth : $die_x1}]
  set open_y0 [expr {"south" in $edges ? $die_y0 + $pin_depth : $die_y0}]
  set open_y1 [expr {"north" in $edges ? $die_y1 - $pin_depth : $die_y1}]

  create_obstruction -region [list $die_x0 $die_y0 $die_x1 $die_y1] -layer Metal1
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    create_obstruction -region [list $open_x0 $open_y0 $open_x1 $open_y1] -layer $layer
  }

  # TopMetal1 between the straps
  set strap_edges [strap_obstructions $die_x0 $die_y0 $die_x1 $die_y1]

  write_abstract_lef -bloat_factor 0 $view_dir/$level.lef
  puts "views: $level abstract, pins on [join [lsort -unique $edges] {, }] edges,\
    [llength $strap_edges] straps"
}
