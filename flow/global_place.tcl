# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 2_spares

# Constraint checks, kept for review before the placement spends time
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -loops -generated_clocks > $level_dir/reports/3_global_place.check_setup.rpt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Fences over the channels and the bands beside the slices keep the top's
# logic in its own region. They last for this placement alone, so that the
# transport flops, repeaters and trunk cells can take the channels after it.
source $level_dir/floorplan/plan.tcl
set fence_blockages [lmap fence $fences {create_blockage -region $fence}]

# Cells stay within the die, so the slice keeps to its outline. At the top
# the placer neither buffers nor sizes, since its buffers on nets over the
# slices would stand apart from the channel repeaters built later.
set place_options [list -density $place_density -random_seed $place_seed]
if {[info exists place_resize_overflow]} {
  lappend place_options -keep_resize_below_overflow $place_resize_overflow
}
global_placement -timing_driven {*}$place_options

foreach blockage $fence_blockages {
  odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------------
# Transport flops
# ----------------------------------------------------------------------------

# A flop whose output feeds one slice alone is moved to that slice's
# channel, level with its pin, and held there until legalization finds it a
# site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set buffer_pattern sg13g2_buf_*
foreach inst [expr {[llength $fences] > 0 ? [$block getInsts] : {}}] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $sram_cell} {
    continue
  }
  set channel [lindex $channels [lsearch -exact [lmap place $macro_places {lindex $place 0}] [$inst getName]]]
  lassign $channel x0 x1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial]} {
      continue
    }
    set drivers [lmap each [$net getITerms] {expr {[$each isOutputSignal] ? $each : [continue]}}]
    set loads [lmap each [$net getITerms] {expr {[$each isInputSignal] ? $each : [continue]}}]
    if {[llength $drivers] != 1 || [llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    # Buffers that the placer put behind the flop go with it
    set chain {}
    set driver [[lindex $drivers 0] getInst]
    while {[string match $buffer_pattern [[$driver getMaster] getName]] && [llength $chain] < 4} {
      lappend chain $driver
      set input [lindex [lmap each [$driver getITerms] {expr {[$each isInputSignal] ? $each : [continue]}}] 0]
      set input_net [$input getNet]
      set fanout [llength [lmap each [$input_net getITerms] {expr {[$each isInputSignal] ? $each : [continue]}}]]
      set sources [lmap each [$input_net getITerms] {expr {[$each isOutputSignal] ? $each : [continue]}}]
      if {$fanout != 1 || [llength $sources] != 1} {
        break
      }
      set driver [[lindex $sources 0] getInst]
    }
    if {![[$driver getMaster] isSequential]} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach cell [concat $chain [list $driver]] {
      $cell setLocation [expr {round(($x0 + $x1) / 2.0 * $dbu)}] $y
      $cell setPlacementStatus FIRM
    }
    incr moved
  }
}
puts "global_place: $moved transport flops moved to their channels"
if {[llength $fences] > 0 && $moved != $transport_flops} {
  error "global_place: $moved transport flops found, $transport_flops expected"
}

# Cells that the placer left over a slice or in a channel go back
set returned [expr {[llength $fences] > 0 ? [return_to_region $fences] : 0}]
puts "global_place: $returned cells returned to the top region"

estimate_parasitics -placement
report_stage 3_global_place

write_stage 3_global_place
