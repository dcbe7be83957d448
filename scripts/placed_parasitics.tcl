# ============================================================================
# placed_parasitics.tcl
# Netlist and estimated parasitics of a placed level
# ============================================================================

# Stands in for extraction until the levels are routed. The netlist is
# written from the same database, so that the SPEF names match it.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings/common.tcl
source [file join [file dirname [info script]] levels.tcl]

set level $::env(LEVEL)
set out   $::env(OUT_DIR)
file mkdir $out

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach liberty [set ${corner}_liberty] {
    read_liberty -corner $corner $liberty
  }
  if {$level eq $top_module} {
    read_liberty -corner $corner $::env(SLICE_ABSTRACT)/${slice_module}_$corner.lib
  }
}
read_db $::env(DATABASE)

# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

source $::env(RC_FILE)
estimate_parasitics -placement -spef_file $out/estimated.spef
write_verilog $out/$level.v

foreach corner $corners {
  if {![file exists $out/estimated_$corner.spef]} {
    error "no estimated parasitics written for corner $corner"
  }
}
puts "placed_parasitics: $level netlist and estimates in $out"
