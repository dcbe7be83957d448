# ============================================================================
# alter.tcl
# A placed slice with four spare faults
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow load.tcl]

read_stage 3_scan
set block [ord::get_db_block]

# A careless stage would first release them
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match spare_* [$object getName]]} {
    $object setDoNotTouch 0
  }
}

# Moved, lost, an input rewired and an output connected
set moved [$block findInst spare_g00_nand2_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 480}] $y

set lost [$block findInst spare_g01_inv_1]
odb::dbInst_destroy $lost

set rewired [$block findInst spare_g02_nor2_0]
set input [$rewired findITerm A]
$input disconnect
$input connect [[[$block findInst spare_g02_tie_1] findITerm L_LO] getNet]

set driven [$block findInst spare_g03_buf_0]
[$driven findITerm X] connect [[[$block findInst spare_g03_inv_0] findITerm A] getNet]

check_spares $level_dir/spares.tsv
