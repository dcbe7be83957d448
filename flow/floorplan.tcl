# ============================================================================
# floorplan.tcl
# Outline, rows, tracks, macros and pins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_netlist $::env(NETLIST)

# ----------------------------------------------------------------------------
# Objects for the plan
# ----------------------------------------------------------------------------

# Macros and blocks are found by their LEF class, ports by query.
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ports {}
foreach port [get_ports *] {
  lappend ports "{\"name\": [json_string [get_full_name $port]],\
    \"direction\": \"[get_property $port direction]\"}"
}
set macros {}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    lappend macros "{\"name\": [json_string [$inst getName]], \"master\": \"[$master getName]\",\
      \"width\": $width, \"height\": $height}"
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cell_count
  }
}
set plan_dir $level_dir/floorplan
file mkdir $plan_dir
set out [open $plan_dir/design.json w]
puts $out "{\"level\": \"$level\", \"cell_area\": $cell_area, \"cell_count\": $cell_count,"
puts $out " \"ports\": \[[join $ports ",\n  "]\],"
puts $out " \"macros\": \[[join $macros ",\n  "]\]}"
close $out

set plan_command [list python3 $flow_dir/floorplan.py --design $plan_dir/design.json --out $plan_dir]
if {[info exists slice_master]} {
  lappend plan_command --slice-plan $::env(SLICE_DIR)/floorplan/plan.json
}
puts [exec {*}$plan_command]
source $plan_dir/plan.tcl

# ----------------------------------------------------------------------------
# Outline, rows and tracks
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $site

make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

foreach place $macro_places {
  lassign $place name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
}

# Rows are cut at the smallest halo, and a macro with a wider one gets a
# ring of placement blockages for the rest.
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
lassign $die_area die_x0 die_y0 die_x1 die_y1
foreach place $macro_places {
  lassign $place name x y orientation halo box
  if {$halo <= $row_halo} {
    continue
  }
  lassign $box x0 y0 x1 y1
  set ring [list \
    [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0] \
    [list [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}]] \
    [list [expr {$x0 - $halo}] $y0 $x0 $y1] \
    [list $x1 $y0 [expr {$x1 + $halo}] $y1]]
  foreach side $ring {
    lassign $side bx0 by0 bx1 by1
    set side [list [expr {max($bx0, $die_x0)}] [expr {max($by0, $die_y0)}] \
      [expr {min($bx1, $die_x1)}] [expr {min($by1, $die_y1)}]]
    if {[lindex $side 2] > [lindex $side 0] && [lindex $side 3] > [lindex $side 1]} {
      create_blockage -region $side
    }
  }
}

# Bands beside the hardened blocks are for wires alone
foreach band $bands {
  create_blockage -region $band
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Each tied pin gets its own tie cell beside it, in place of one tie net to
# the hundreds of tied SRAM pins that repair would otherwise buffer.
foreach tie $tie_cells {
  repair_tie_fanout -separation $tie_separation $tie
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Corridor nets
# ----------------------------------------------------------------------------

# Signal nets into the slices run east-west over the slices in the Metal5
# corridor or in the bands beside them, so they are routed and estimated
# on the layers from Metal3 to Metal5. The clock is left to the tree.
set corridor_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $sram_cell} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![get_property $pin is_clock]} {
      lappend corridor_nets [get_full_name $net]
    }
  }
}
if {[llength $corridor_nets] > 0} {
  set corridor_nets [lsort -unique $corridor_nets]
  set_net_routing -layers $corridor_net_layers [get_nets $corridor_nets]
  puts "floorplan: [llength $corridor_nets] nets into blocks kept to $corridor_net_layers"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

write_stage 1_floorplan
report_design_area
