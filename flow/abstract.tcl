# ============================================================================
# abstract.tcl
# Abstract and timing views of the routed slice
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $level_dir/7_final.odb
source $level_dir/floorplan/plan.tcl

set view_dir $level_dir/abstract
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Constraints for the views
# ----------------------------------------------------------------------------

# The views are written from a copy of the constraints without the driving
# cells, which would otherwise add the clock driver's delay to every arc. A
# derivative's constraints source those of its shared level, which are
# copied with them.
set sdc_copy $view_dir/sdc
file mkdir $sdc_copy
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
set sdc_file $sdc_copy/$level.func.sdc
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
read_extracted $view_dir/extracted_[lindex $corners 0].spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# Resets are asserted asynchronously and released through a synchronizer, so
# the clear arcs of the flops carry no path to a data pin. Left in, they put
# paths from the reset through the adders into the model's reset setup.
set_disable_timing -from RESET_B -to Q [get_lib_cells {*/sg13g2_dfrbp* */sg13g2_sdfrbp*}]

set corner [lindex $corners 0]
report_clock_latency > $level_dir/reports/8_abstract_$corner.latency.rpt
write_timing_model -corner $corner -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The corridor blockage keeps the slice's own wires off Metal5 in the band.
# In the abstract the opposite holds: the slice owns every layer but the
# corridor, and TopMetal1 between its straps, and the top routes its
# east-west nets through the corridor alone. Nothing here is saved, and the
# blockages come after the timing views, whose wire estimates they would
# bend.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $corridor corridor_x0 corridor_y0 corridor_x1 corridor_y1
set pin_depth 1.0

create_obstruction -region [list $die_x0 $die_y0 $die_x1 $die_y1] -layer Metal1
foreach layer {Metal2 Metal3 Metal4} {
  create_obstruction -region [list [expr {$die_x0 + $pin_depth}] $die_y0 $die_x1 $die_y1] -layer $layer
}
create_obstruction -region [list $die_x0 $die_y0 $die_x1 $corridor_y0] -layer $corridor_layer
create_obstruction -region [list $die_x0 $corridor_y1 $die_x1 $die_y1] -layer $corridor_layer

# TopMetal1 between the straps
strap_obstructions $die_x0 $die_y0 $die_x1 $die_y1

if {[lindex $corners 0] eq $setup_corner} {
  write_abstract_lef -bloat_factor 0 $view_dir/$level.lef
}
