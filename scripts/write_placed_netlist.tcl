# ============================================================================
# write_placed_netlist.tcl
# Logic netlist of a placed stage, with and without scan outputs
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

set stage   $::env(STAGE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_stage $stage

set block [ord::get_db_block]

# Fill, decap, antenna and tap cells carry no logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $out_dir/$level.v

# The stitched chains drive the scan outputs, which the RTL ties off, so a
# second copy leaves those ports out for the comparison with the RTL.
foreach port $scan_out_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "write_placed_netlist: no port $port"
  }
  odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells $physical $out_dir/$level.no_scan_out.v

puts "write_placed_netlist: $stage, [llength [$block getInsts]] instances, left out: [llength $physical] physical cells, $scan_out_ports"
