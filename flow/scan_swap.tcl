# ============================================================================
# scan_swap.tcl
# Scan flops in place of the plain flops
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 1_floorplan

# Each flop is rebuilt as its scan twin under the same name, since the two
# masters differ in their pins. The scan data input stays open until the
# chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [$block findNet $scan_enable]
set swapped 0
foreach {plain scan} $scan_flops {
  set scan_master [$db findMaster $scan]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain} {
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus $status
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    incr swapped
  }
}
puts "scan_swap: $swapped flops swapped for scan flops"

write_stage 1_scan
