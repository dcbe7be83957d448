# ============================================================================
# power_breakdown.tcl
# Clock pin share of every flop in the power runs
# ============================================================================

# The session reads the libraries, layout, parasitics and port loads that
# the sign-off power runs used, then each run's activity in turn. A flop's
# power is taken twice: as annotated, and with every pin but its clock pin
# at zero transitions. The second figure is the internal power that the
# clock pin costs.

namespace eval ::so {}

foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(POWER_ODB)

# The parasitics name their hierarchy with their own divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set wanted [dict create]
set list_file [open $::env(FLOP_LIST)]
foreach name [split [string trim [read $list_file]] \n] {
  dict set wanted $name 1
}
close $list_file

set flops {}
foreach instance [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $instance]]
  if {[dict exists $wanted $name]} {
    lappend flops $name $instance
  }
}
if {[llength $flops] / 2 != [dict size $wanted]} {
  error "[expr {[dict size $wanted] - [llength $flops] / 2}] flops of the list are not in the layout"
}

# ----------------------------------------------------------------------------
# Power of each flop in each run
# ----------------------------------------------------------------------------

# The timer updates power once for all flops as annotated, and once again
# after every flop's data pins are set to zero, since a change of activity
# between two readings would update it for each flop.
set table [open $::env(OUT_FILE) w]
puts $table "phase\tinstance\tcell\tclock_pin\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w"
foreach {phase activity} $::env(POWER_PHASES) {
  array unset ::so::activity
  source $activity
  set scene [sta::cmd_scene]
  set annotated [dict create]
  foreach {name instance} $flops {
    dict set annotated $name [sta::instance_power $instance $scene]
  }

  # Duty stays as annotated, since the clock pin's tables depend on the
  # state of the other pins.
  set clock_pins [dict create]
  foreach {name instance} $flops {
    dict set clock_pins $name ""
    foreach pin [get_pins -of_objects $instance] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      if {[get_property $pin direction] eq "input" && [get_property [$pin liberty_port] is_register_clock]} {
        dict set clock_pins $name [get_property $pin lib_pin_name]
        continue
      }
      set key [string map {\\ {} / .} [get_full_name $pin]]
      set duty 0.5
      if {[info exists ::so::activity($key)]} {
        set duty [lindex $::so::activity($key) 1]
      }
      sta::set_power_pin_activity $pin 0 $duty
    }
  }

  foreach {name instance} $flops {
    lassign [dict get $annotated $name] internal switching leakage
    set clock_internal [lindex [sta::instance_power $instance $scene] 0]
    puts $table [join [list $phase $name [get_property $instance ref_name] [dict get $clock_pins $name] \
                         $internal $switching $leakage $clock_internal] \t]
  }
}
close $table
puts "power_breakdown: [expr {[llength $flops] / 2}] flops in [expr {[llength $::env(POWER_PHASES)] / 2}] runs"
