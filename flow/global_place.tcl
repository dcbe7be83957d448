# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 2_pdn

# Constraint checks, kept for review before the placement spends time
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -loops -generated_clocks > $level_dir/reports/3_global_place.check_setup.rpt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells stay within the die, so the slice keeps to its outline.
global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_stage 3_global_place

write_stage 3_global_place
