# ============================================================================
# picture.tcl
# Layout picture of a placed level, for the GUI
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
# The 16,384-bin design's SRAM macro and the derivative's
read_lef $lef_dir/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_lef $lef_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(DEF)

# Layers are left out, so that cells, macro outlines and the Metal5
# corridor stay readable. Only the TopMetal1 straps are drawn. A routed
# level shows its clock nets, and with ROUTES its signal wiring as well.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/names" visible false
if {[info exists ::env(ROUTES)]} {
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible [expr {$::env(ROUTES) eq "signal"}]
  gui::set_display_controls "Nets/Clock" visible true
}

# Spare groups stand out in the first highlight colour, and nets of a
# metal change in the second
if {[info exists ::env(SPARES)]} {
  select -type Inst -name spare_* -highlight 0
}
if {[info exists ::env(NETS)]} {
  foreach pattern $::env(NETS) {
    select -type Net -name $pattern -highlight 1
  }
}

# With MACRO_CLOCKS, the clock net of each SRAM macro stands out in the
# second highlight colour
if {[info exists ::env(MACRO_CLOCKS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_CLOCKS)} {
      select -type Net -name [[[$inst findITerm A_CLK] getNet] getName] -highlight 1
    }
  }
}

# With GATE_TREE, the clock tree below that clock gate stands out in the
# first highlight colour, down to the register clock pins
if {[info exists ::env(GATE_TREE)]} {
  set gate [[ord::get_db_block] findInst $::env(GATE_TREE)]
  if {$gate eq "NULL"} {
    error "picture: no clock gate $::env(GATE_TREE)"
  }
  set nets [list [[$gate findITerm GCLK] getNet]]
  set tree_nets 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    select -type Net -name [$net getName] -highlight 0
    incr tree_nets
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [[$output getNet] getSigType] eq "CLOCK"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "picture: $tree_nets clock nets below $::env(GATE_TREE)"
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# A square at the west end shows the top region with the first channel
if {[info exists ::env(WEST_END)]} {
  lset area 2 [expr {[lindex $area 0] + [lindex $area 3] - [lindex $area 1]}]
}
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
gui::fit
save_image -area $area -width $width $::env(PICTURE)
exit
