# ============================================================================
# pin_timing.tcl
# Worst setup and hold slack at named pins, flat
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set out [open $::env(TIMING_TABLE) w]
puts $out "pin\tcorner\tcheck\tslack_ns\tstartpoint"
foreach name $::env(PINS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no pin $name"
  }
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set worst [lindex [find_timing_paths -path_delay $delay -scene $corner -to $pin -sort_by_slack \
                           -group_path_count 1 -endpoint_path_count 1] 0]
      if {$worst eq ""} {
        error "no $check path to $name at $corner"
      }
      puts $out [join [list $name $corner $check [format %.4f [get_property $worst slack]] \
                         [get_full_name [get_property $worst startpoint]]] \t]
    }
  }
}
close $out
