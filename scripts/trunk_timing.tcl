# ============================================================================
# trunk_timing.tcl
# Core clock arrivals and regional enable slack, flat
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set out [open $::env(TIMING_TABLE) w]
puts $out "kind\tcorner\tname\tearly_or_setup\tlate_or_hold\tstartpoint"

# Arrival of the rising clk_core edge at a pin, {early late}
proc rise_arrival {corner pin} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clk_core arrival at [get_full_name $pin]"
  }
  list $early $late
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set period [get_property [get_clocks clk_core] period]
puts $out "period\t-\tclk_core\t$period\t-\t-"

# The SRAM macros' clock pins are core sinks too. The timer counts them among
# the registers, and any that it leaves out are still taken by name, so that
# a change of its rules cannot drop them from the skew unseen.
set macro_pins {}
foreach macro [get_cells -quiet -hierarchical -filter "ref_name == $sram_cell"] {
  lappend macro_pins [get_pins [get_full_name $macro]/A_CLK]
}
set macro_names [lmap pin $macro_pins { get_full_name $pin }]
set listed 0
set sinks {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[get_full_name $pin] in $macro_names} {
    incr listed
  } else {
    lappend sinks $pin
  }
}
puts $out "macros_listed\t-\tall_registers\t$listed\t[llength $macro_pins]\t-"

foreach corner $corners {
  foreach pin $sinks {
    puts $out "sink\t$corner\t[get_full_name $pin]\t[join [rise_arrival $corner $pin] \t]\t-"
  }
  foreach pin $macro_pins {
    puts $out "macro\t$corner\t[get_full_name $pin]\t[join [rise_arrival $corner $pin] \t]\t-"
  }
}

# ----------------------------------------------------------------------------
# Slice entries
# ----------------------------------------------------------------------------

# The slice's clock pin feeds its regional gate alone, so the gate's clock
# pin stands for the entry.
foreach corner $corners {
  foreach slice $slices {
    set pin [get_pins -quiet $slice/u_region_gate*/CLK]
    if {[llength $pin] != 1} {
      error "[llength $pin] regional gate clock pins in $slice, expected one"
    }
    puts $out "entry\t$corner\t$slice\t[join [rise_arrival $corner $pin] \t]\t-"
  }
}

# ----------------------------------------------------------------------------
# Enable paths
# ----------------------------------------------------------------------------

# The tree may split a regional gate into copies, one for each part of its
# region, and every copy's enable path counts.
set enables {}
foreach pattern [concat [lmap slice $slices { string cat $slice/u_region_gate*/GATE }] u_solve_gate*/GATE] {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "no pin matches $pattern"
  }
  lappend enables {*}$pins
}
foreach corner $corners {
  foreach pin $enables {
    set slack {}
    set start {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -scene $corner] 0]
      if {$path eq ""} {
        error "no $delay path to [get_full_name $pin] at $corner"
      }
      lappend slack [format %.4f [get_property $path slack]]
      lappend start [get_full_name [get_property $path startpoint]]
      set worst($delay) $path
    }
    puts $out "enable\t$corner\t[get_full_name $pin]\t[join $slack \t]\t[join $start ,]"

    # Launch clock against gate clock, and the cells of the setup path
    set path $worst(max)
    set flop [get_property [get_property $path startpoint] instance]
    set launch [lindex [rise_arrival $corner [get_pins [get_full_name $flop]/CLK]] 1]
    set gate [lindex [rise_arrival $corner [get_pins [get_full_name [get_property $pin instance]]/CLK]] 0]
    puts $out "launch\t$corner\t[get_full_name $pin]\t$launch\t$gate\t[get_full_name $flop]"
    set cells {}
    foreach point [lrange [get_property $path points] 1 end-1] {
      set cell [get_full_name [get_property [get_property $point pin] instance]]
      if {[lindex $cells end] ne $cell} {
        lappend cells $cell
      }
    }
    set arrival [format %.4f [get_property $path arrival]]
    puts $out "enable_path\t$corner\t[get_full_name $pin]\t$arrival\t[llength $cells]\t[join $cells ,]"
  }
}

# ----------------------------------------------------------------------------
# Local gates
# ----------------------------------------------------------------------------

# Every other clock gate, with the copies the trunk made of it
set locals {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $gate]
  if {[string match *u_region_gate* $name] || [string match u_solve_gate* $name]} {
    continue
  }
  lappend locals [get_pins $name/GATE]
}
foreach corner $corners {
  foreach pin $locals {
    set slack {}
    set start {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -scene $corner] 0]
      if {$path eq ""} {
        error "no $delay path to [get_full_name $pin] at $corner"
      }
      lappend slack [format %.4f [get_property $path slack]]
      lappend start [get_full_name [get_property $path startpoint]]
    }
    puts $out "local_enable\t$corner\t[get_full_name $pin]\t[join $slack \t]\t[join $start ,]"
  }
}

close $out
puts "trunk_timing: [llength $sinks] register sinks, [llength $macro_pins] macro clock pins\
  ($listed of them among the registers), [llength $enables] enables and [llength $locals] local gate\
  enables at $corners"
