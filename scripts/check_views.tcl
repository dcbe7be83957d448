# ============================================================================
# check_views.tcl
# Read-back of a level's hand-off views at one corner
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings/common.tcl
source [file join [file dirname [info script]] levels.tcl]

set level    $::env(LEVEL)
set part     $::env(PART)
set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(WORK_DIR)
set modes    $::env(MODES)
file mkdir $work_dir

set faults  {}
set figures [list level $level part $part corner $corner]

# Runs a command and keeps what it printed, so that every warning and error
# it gave counts as a fault of the view it reads.
proc read_back {what command} {
  global faults work_dir part corner
  set failed [catch {with_output_to_variable text {uplevel #0 $command}} message]
  if {$failed} {
    set text $message
  }
  set out [open $work_dir/${part}_$corner.log a]
  puts $out "# $what\n$text"
  close $out
  set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error).*$} $text]
  if {$failed || [llength $complaints] > 0} {
    lappend faults "$what: [lindex [concat $complaints [list $message]] 0]"
    return 0
  }
  return 1
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

file delete $work_dir/${part}_$corner.log
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach liberty [set ${corner}_liberty] {
  read_liberty $liberty
}
if {$level eq $top_module} {
  read_back "slice LEF" [list read_lef $::env(SLICE_VIEW_DIR)/$slice_module.lef]
  read_back "slice Liberty" [list read_liberty $::env(SLICE_VIEW_DIR)/${slice_module}_$corner.lib]
}

# ----------------------------------------------------------------------------
# Abstract and timing model in a holder
# ----------------------------------------------------------------------------

# The holder is the least netlist that consumes the level as one cell: every
# port of the level's netlist, wired to a port of the same name.
if {$part eq "abstract"} {
  read_back "LEF" [list read_lef $view_dir/$level.lef]
  read_back "Liberty" [list read_liberty $view_dir/${level}_$corner.lib]

  set in [open $view_dir/$level.v]
  set text [read $in 200000]
  close $in
  set header [string range $text 0 [string first ";" $text]]
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\S+;} $text]
  set ports [lmap name [lrange [regexp -all -inline {[\w\[\]]+} $header] 2 end] {string trim $name}]
  set holder $work_dir/${level}_holder.v
  set out [open $holder w]
  puts $out "module ${level}_holder ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $out " [string trim $declaration]"
  }
  puts $out " $level u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $out "endmodule"
  close $out

  read_verilog $holder
  if {[read_back "holder link" [list link_design ${level}_holder]]} {
    set master [[[ord::get_db_block] findInst u_block] getMaster]
    set lef_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
      } else {
        lappend lef_pins [$mterm getName]
      }
    }
    set lef_pins [lsort $lef_pins]
    set supply_pins [lsort $supply_pins]
    set liberty_pins [lsort [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]]
    set netlist_pins [lsort [lmap port [get_ports *] {get_full_name $port}]]
    if {![$master isBlock]} {
      lappend faults "LEF: $level is not a block"
    }
    if {$lef_pins ne $liberty_pins} {
      lappend faults "LEF and Liberty pins differ"
    }
    if {$lef_pins ne $netlist_pins} {
      lappend faults "LEF pins and netlist ports differ"
    }
    if {[llength $supply_pins] == 0} {
      lappend faults "LEF: no supply pins"
    }
    set arcs [llength [get_timing_edges -of_objects [get_lib_cells ${level}_$corner/$level]]]
    if {$arcs == 0} {
      lappend faults "Liberty: $level has no timing arcs"
    }
    lappend figures signal_pins [llength $lef_pins] supply_pins [join $supply_pins ,] \
      liberty_pins [llength $liberty_pins] arc_sets $arcs
  }
}

# ----------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ----------------------------------------------------------------------------

if {$part eq "netlist"} {
  read_verilog $view_dir/$level.v
  if {[read_back "netlist link" [list link_design $level]]} {
    lappend figures cells [llength [get_cells *]]
  }

  # The parasitics name the diodes' pins too, so they are read on the
  # netlist with every physical cell.
  read_verilog $view_dir/$level.physical.v
  if {[read_back "physical netlist link" [list link_design $level]]} {
    lappend figures physical_cells [llength [get_cells *]] nets [llength [get_nets *]]

    set spef $view_dir/${level}_$corner.spef
    read_back "SPEF" [list read_spef $spef]

    # Every net of the netlist with a load must have its own entry in the
    # file, named as the netlist names it once the escapes are taken off.
    set in [open $spef]
    set text [read $in]
    close $in
    set index {}
    foreach {- number name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
      dict set index *$number $name
    }
    set spef_nets {}
    foreach {- name} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
      if {[dict exists $index $name]} {
        set name [dict get $index $name]
      }
      dict set spef_nets [string map {\\ {}} $name] 1
    }
    set unannotated {}
    set unloaded 0
    foreach net [get_nets *] {
      if {[dict exists $spef_nets [get_full_name $net]]} {
        continue
      }
      set loads [llength [get_ports -quiet -of_objects $net]]
      foreach pin [get_pins -quiet -of_objects $net] {
        incr loads [expr {[get_property $pin direction] eq "input"}]
      }
      if {$loads > 0} {
        lappend unannotated [get_full_name $net]
      } else {
        incr unloaded
      }
    }

    # The timer's own count finds nets that the file gives in part. It also
    # counts open outputs, such as the flops' Q_N, which drive no net.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    foreach name [regexp -all -inline -line {^\S+$} $text] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] > 0 && [get_full_name $net] ni $unannotated} {
        lappend unannotated [get_full_name $net]
      }
    }
    regexp {Found (\d+) partially} $text -> partial
    if {[llength $unannotated] > 0 || $partial > 0} {
      lappend faults "SPEF: [llength $unannotated] nets without parasitics, $partial in part,\
        such as [lindex $unannotated 0]"
    }
    lappend figures spef_nets [dict size $spef_nets] unannotated_nets [llength $unannotated] \
      partial_nets $partial unloaded_nets $unloaded
  }

  # Constraints as sign-off reads them, behind a built tree. Each mode gets
  # a fresh link, which clears the one before. The first timing update of a
  # link warns of the slices' tied code_sel pins, which is a matter of the
  # netlist and the slice model, so it is logged ahead of each read.
  set ::clock_tree_built 1
  foreach mode $modes {
    link_design $level
    with_output_to_variable text {report_checks -path_delay max}
    set out [open $work_dir/${part}_$corner.log a]
    puts $out "# $mode timing update before the constraints\n$text"
    close $out
    if {[read_back "$mode SDC" [list read_sdc $view_dir/sdc/$level.$mode.sdc]]} {
      set_propagated_clock [all_clocks]
      lappend figures ${mode}_clocks [llength [all_clocks]]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

lappend figures faults [llength $faults]
set out [open $work_dir/${part}_$corner.rpt w]
foreach {key value} $figures {
  puts $out [format "%-16s %s" $key $value]
}
foreach fault $faults {
  puts $out "fault            $fault"
}
close $out

puts "check_views: $level $part $corner: [join [lrange $figures 6 end] { }]"
foreach fault $faults {
  puts "check_views: FAIL $level $part $corner: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
