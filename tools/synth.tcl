# ============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ============================================================================

set options [dict create {*}$argv]
foreach key {level out sdc rtl threads liberty lef} {
  if {![dict exists $options $key]} {
    error "synth.tcl: missing word '$key'"
  }
}
set level      [dict get $options level]
set out        [dict get $options out]
set blackboxes {}
if {[dict exists $options blackboxes]} {
  set blackboxes [dict get $options blackboxes]
}
file mkdir $out

set_thread_count [dict get $options threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cells come first, since the first library sets the time unit.
foreach liberty [dict get $options liberty] {
  read_liberty $liberty
}

# Without the technology LEF the wire load model of the library is taken,
# which doubles the estimate of a large IHP block.
foreach lef [dict get $options lef] {
  read_lef $lef
}

# Clock gates stay where the wrappers instantiate them, so they are left
# off this list even though the kit bars them for inference.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Design rules and register policy
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and number so that the register
# check of sign-off and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

foreach module $blackboxes {
  read_rtl -blackbox $module
}
if {[dict exists $options resets]} {
  set_reset_inputs [dict get $options resets]
}
read_rtl -top $level {*}[dict get $options rtl]

# Besides its own folder, the constraints may source the sign-off command's
# helpers.
if {[dict exists $options sdc_dir] && [dict get $options sdc_dir] ne ""} {
  read_sdc -read_dir [dict get $options sdc_dir] [dict get $options sdc]
} else {
  read_sdc [dict get $options sdc]
}

# An always-enabled gate would otherwise be swept, so every instantiated
# clock gate is held.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                 > $out/results.rpt
report_cell_usage              > $out/cells.rpt
report_cell_usage -flat        > $out/cells_flat.rpt
report_design_area             > $out/area.rpt
report_memories                > $out/memories.rpt
report_estimate -path_count 4  > $out/estimate.rpt
report_checks -path_count 20   > $out/paths.rpt
report_check_types -violators  > $out/design_rules.rpt

# ----------------------------------------------------------------------------
# Netlist and equivalence inputs
# ----------------------------------------------------------------------------

write_netlist $out/$level.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

# Job for eqcheck, run from the level folder with the inputs one folder down
# Libraries by absolute path, as the job runs in the level folder
set liberty_names {}
foreach liberty [dict get $options liberty] {
  lappend liberty_names '[file normalize $liberty]'
}
set clocks {}
foreach clock [get_clocks *] {
  lappend clocks '[get_full_name [lindex [get_property $clock sources] 0]]'
}
set job [open $out/eqcheck.yaml w]
puts $job "input_paths:"
puts $job "  - \['synth/reference.v', 'synth/reference.v.boxes'\]"
puts $job "  - \['synth/$level.v', 'synth/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join $liberty_names {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
puts $job "hints: \['synth/stages'\]"
puts $job "report_json: 'synth/eqcheck.json'"
puts $job "log_file: 'synth/eqcheck.log'"
close $job
