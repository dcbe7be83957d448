# ============================================================================
# idle_power.tcl
# Power of both levels in the workload's windows
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings/common.tcl
source [file join [file dirname [info script]] levels.tcl]

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

foreach liberty $typ_liberty {
  read_liberty $liberty
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top_module

if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
read_sdc $::env(SDC_FILE)

# The workload runs at the period of clk_core that the constraints give. A
# session without a dump reports that period alone.
set core_clock [get_clocks -quiet clk_core]
if {[llength $core_clock] != 1} {
  error "no clk_core clock in $::env(SDC_FILE)"
}
set period_file [open $::env(OUT_DIR)/period.txt w]
puts $period_file [get_property $core_clock period]
close $period_file
if {$::env(VCD_FILE) eq ""} {
  exit
}

# A netlist without a tree drives thousands of clock pins from each gate.
# Its clocks stay ideal, at the clock slew limit of the typical corner, to
# avoid charging every flop with the internal power of a very slow edge.
if {$::env(IDEAL_CLOCKS)} {
  set_clock_transition 0.15 [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# Copies of a regional gate that the tree made count with it
set gates {}
foreach pattern {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
  lappend gates {*}[get_pins -quiet $pattern/u_region_gate*/GCLK]
}
lappend gates {*}[get_pins -quiet u_solve_gate*/GCLK]
foreach pattern {u_slice_0/ u_slice_1/ u_slice_2/ u_slice_3/ u_solve_gate} {
  if {[lsearch -glob [lmap gate $gates { get_full_name $gate }] $pattern*] < 0} {
    error "no regional gate output matches $pattern"
  }
}

set out_dir $::env(OUT_DIR)
set out [open $out_dir/activity.tsv w]
puts $out "window\tname\tvalue"
foreach window {idle acquire} {
  read_vcd -scope $::env(VCD_SCOPE) -nets \
    -begin_time $::env(VCD_BEGIN_$window) -end_time $::env(VCD_END_$window) $::env(VCD_FILE)
  with_output_to_variable annotation {report_activity_annotation}
  regexp {unannotated\s+(\d+)} $annotation -> unannotated
  regexp {vcd\s+(\d+)} $annotation -> annotated
  puts $out "$window\tannotated_pins\t$annotated"
  puts $out "$window\tunannotated_pins\t$unannotated"
  foreach gate $gates {
    puts $out "$window\t[get_full_name $gate]\t[lindex [get_property $gate activity] 0]"
  }
  report_power -format json > $out_dir/power_$window.json
}
close $out
