# ============================================================================
# flat_load.tcl
# Both levels linked flat, with parasitics and constraints
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings/common.tcl
source [file join [file dirname [info script]] levels.tcl]

set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach liberty [set ${corner}_liberty] {
    read_liberty -corner $corner $liberty
  }
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top_module

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each slice instance takes the slice's own file under its path.
proc read_top_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(TOP_SPEF_$corner)
  }
}

read_top_parasitics
foreach corner $corners {
  foreach slice $slices {
    read_spef -corner $corner -path $slice $::env(SLICE_SPEF_$corner)
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port delays count from the built tree's mean arrival, as at sign-off. The
# top's file is read again after the constraints, since their output loads
# are only timed once the parasitics are read anew.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Exceptions of the slice name its own cells, which the top's constraints
# cannot, since the top is signed off with the slice as an abstract. Each
# instance takes them under its path.
if {[info exists ::env(SLICE_EXCEPTIONS)] && $::env(SLICE_EXCEPTIONS) ne ""} {
  foreach slice $slices {
    set slice_path $slice/
    source $::env(SLICE_EXCEPTIONS)
  }
}

set_propagated_clock [all_clocks]
read_top_parasitics
