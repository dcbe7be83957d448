# ============================================================================
# levels.tcl
# Level modules and SRAM views of the design under check
# ============================================================================

# Sourced after the common settings. Without the environment of
# scripts/levels.py the 16,384-bin design's names and views stand.
set top_module   [expr {[info exists ::env(TOP_MODULE)] ? $::env(TOP_MODULE) : "dtsp_top"}]
set slice_module [expr {[info exists ::env(SLICE_MODULE)] ? $::env(SLICE_MODULE) : "dtsp_slice"}]

# The kit names every view of a macro after its cell, so another macro's
# views take the same places.
if {[info exists ::env(SRAM_CELL)] && $::env(SRAM_CELL) ne $sram_cell} {
  set swap [list $sram_cell $::env(SRAM_CELL)]
  foreach corner {slow typ fast} {
    set ${corner}_liberty [lmap file [set ${corner}_liberty] {string map $swap $file}]
  }
  set sram_lef  [string map $swap $sram_lef]
  set sram_cell $::env(SRAM_CELL)
  foreach file [concat $slow_liberty $typ_liberty $fast_liberty [list $sram_lef]] {
    if {![file exists $file]} {
      error "levels.tcl: no view $file of $sram_cell"
    }
  }
}
