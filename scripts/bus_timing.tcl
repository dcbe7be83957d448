# ============================================================================
# bus_timing.tcl
# Nets, repeaters and slack of the strip's buses, flat
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set out [open $::env(TIMING_TABLE) w]
puts $out "kind\tbus\tsegment\tname\tvalue\tdetail"

proc row {args} {
  puts $::out [join $args \t]
}

proc is_repeater {instance} {
  expr {[get_property $instance is_buffer] || [get_property $instance is_inverter]}
}

proc is_diode {instance} {
  expr {![llength [get_pins -quiet -of_objects $instance -filter "direction == output"]]}
}

proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    error "[get_full_name $pin] is not connected"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Walks through repeaters
# ----------------------------------------------------------------------------

# Back from a load pin to the first cell that is not a repeater. Returns the
# nets, the repeaters and that cell's output pin.
proc walk_back {pin} {
  set nets {}
  set repeaters {}
  while 1 {
    set net [pin_net $pin]
    lappend nets [get_full_name $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "net [get_full_name $net] has [llength $drivers] drivers"
    }
    set instance [get_property $drivers instance]
    if {[get_property $drivers is_hierarchical] || ![is_repeater $instance]} {
      return [list $nets $repeaters $drivers]
    }
    lappend repeaters [get_full_name $instance]
    set pin [get_pins -of_objects $instance -filter "direction == input"]
  }
}

# Forward from a driver pin to every load that is not a repeater, leaving
# out antenna diodes and scan data inputs. Returns the nets, the repeaters
# and those loads.
proc walk_forward {pin} {
  set nets {}
  set repeaters {}
  set loads {}
  set pending [list [pin_net $pin]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets [get_full_name $net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_property $load instance]
      if {[get_property $load is_hierarchical] || [is_diode $instance]
          || [get_property $load lib_pin_name] eq "SCD"} {
        continue
      }
      if {[is_repeater $instance]} {
        lappend repeaters [get_full_name $instance]
        lappend pending [pin_net [get_pins -of_objects $instance -filter "direction == output"]]
      } else {
        lappend loads $load
      }
    }
  }
  list $nets $repeaters $loads
}

# ----------------------------------------------------------------------------
# Segment figures
# ----------------------------------------------------------------------------

# Worst path that ends on a data input. The bus flops' outputs also feed
# the next flop of their scan chain, and that path is left to flat timing.
proc worst_data_path {option objects delay corner} {
  foreach path [find_timing_paths $option $objects -path_delay $delay -scene $corner -sort_by_slack \
                  -group_path_count 200 -endpoint_path_count 1] {
    if {[get_property [get_property $path endpoint] lib_pin_name] ne "SCD"} {
      return $path
    }
  }
  error "no timed path $option the bus pins at $corner"
}

# Worst slow setup and fast hold through a set of pins, and the worst slow
# slew on the segment's nets
proc segment_figures {bus segment nets option objects} {
  set setup [worst_data_path $option $objects max slow]
  set hold [worst_data_path $option $objects min fast]
  row setup $bus $segment [get_full_name [get_property $setup endpoint]] \
    [format %.4f [get_property $setup slack]] [get_full_name [get_property $setup startpoint]]
  row hold $bus $segment [get_full_name [get_property $hold endpoint]] \
    [format %.4f [get_property $hold slack]] [get_full_name [get_property $hold startpoint]]

  set worst -1
  set worst_pin {}
  foreach net [lsort -unique $nets] {
    set object [get_nets -quiet $net]
    if {[llength $object] != 1} {
      error "net $net is not found again"
    }
    foreach pin [get_pins -quiet -of_objects $object] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      with_output_to_variable text {report_slews -scenes slow -digits 4 $pin}
      foreach {- early late} [regexp -all -inline { ([0-9.]+):([0-9.]+)} $text] {
        set value [expr {max($early, $late)}]
        if {$value > $worst} {
          set worst $value
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  if {$worst < 0} {
    error "no slew on the $segment nets"
  }
  row slew $bus $segment $worst_pin $worst -
  foreach net [lsort -unique $nets] {
    row net $bus $segment $net - -
  }
}

proc segment_cells {bus segment kind cells} {
  foreach cell [lsort -unique $cells] {
    row $kind $bus $segment $cell - [get_property [get_cells $cell] ref_name]
  }
}

proc slice_of {name} {
  lindex [split $name /] 0
}

# ----------------------------------------------------------------------------
# Buses into the slices
# ----------------------------------------------------------------------------

# Walked back from each slice pin through repeaters to its source flop, with
# one segment for each slice that the bus reaches
proc bus_in {bus pins source} {
  set all_nets {}
  set sources {}
  foreach pin $pins {
    lassign [walk_back $pin] nets repeaters driver
    set cell [get_full_name [get_property $driver instance]]
    if {![regexp $source $cell]} {
      error "[get_full_name $pin] is driven by $cell, not by a source flop"
    }
    set slice [slice_of [get_full_name $pin]]
    dict lappend group $slice $pin
    dict lappend group_nets $slice {*}$nets
    dict lappend group_repeaters $slice {*}$repeaters
    dict lappend group_sources $slice $cell
    lappend all_nets {*}$nets
    lappend sources $cell
  }

  row bits $bus - - [llength $pins] [llength [lsort -unique $sources]]
  foreach slice [lsort [dict keys $group]] {
    set segment "to $slice"
    row sinks $bus $segment - [llength [dict get $group $slice]] -
    segment_figures $bus $segment [dict get $group_nets $slice] -through [dict get $group $slice]
    segment_cells $bus $segment repeater [dict get $group_repeaters $slice]
    segment_cells $bus $segment source [dict get $group_sources $slice]
  }
  foreach net [lsort -unique $all_nets] {
    row bus_net $bus - $net - -
  }
}

# ----------------------------------------------------------------------------
# Bin streams
# ----------------------------------------------------------------------------

# Walked forward from the source flops through repeaters to the pipeline
# flops of every slice, and back from each pipeline flop for the repeaters
# on its own path. The pattern's first group names the slice.
proc bus_stream {bus source pipeline} {
  set sources [lsort [lmap cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp $source $name] || ![get_property $cell is_sequential]} {
      continue
    }
    set name
  }]]
  if {![llength $sources]} {
    error "no flop matches $source"
  }

  set all_nets {}
  set other 0
  foreach cell $sources {
    set reached 0
    foreach output [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
      if {![llength [get_nets -quiet -of_objects $output]]} {
        continue
      }
      lassign [walk_forward $output] nets repeaters loads
      lappend all_nets {*}$nets
      foreach load $loads {
        set sink [get_full_name [get_property $load instance]]
        if {[regexp $pipeline $sink -> index] && [get_property $load lib_pin_name] eq "D"} {
          dict lappend group u_slice_$index $load
          incr reached
        } else {
          incr other
        }
      }
    }
    if {!$reached} {
      error "$cell reaches no pipeline flop"
    }
  }

  row bits $bus - - [llength $sources] $other
  foreach slice [lsort [dict keys $group]] {
    set segment "to $slice"
    set nets {}
    set repeaters {}
    set flops {}
    foreach data [dict get $group $slice] {
      lassign [walk_back $data] path_nets path_repeaters driver
      lappend nets {*}$path_nets
      lappend repeaters {*}$path_repeaters
      lappend flops [get_full_name [get_property $data instance]]
    }
    row sinks $bus $segment - [llength [lsort -unique $flops]] -
    segment_figures $bus $segment $nets -to [dict get $group $slice]
    segment_cells $bus $segment repeater $repeaters
    segment_cells $bus $segment flop $flops
  }
  foreach net [lsort -unique $all_nets] {
    row bus_net $bus - $net - -
  }
}

# ----------------------------------------------------------------------------
# Buses out of the slices
# ----------------------------------------------------------------------------

# Walked forward from each slice pin through repeaters to its pipeline flop,
# and from that flop to the cells that take it in.
proc bus_out {bus pins pipeline} {
  set near_nets {}
  set near_repeaters {}
  set far_nets {}
  set far_repeaters {}
  set flops {}
  set sinks {}
  foreach pin $pins {
    lassign [walk_forward $pin] nets repeaters loads
    lappend near_nets {*}$nets
    lappend near_repeaters {*}$repeaters
    if {![llength $loads]} {
      error "[get_full_name $pin] reaches no flop"
    }
    foreach load $loads {
      set cell [get_full_name [get_property $load instance]]
      if {![regexp $pipeline $cell] || [get_property $load lib_pin_name] ne "D"} {
        error "[get_full_name $pin] reaches [get_full_name $load], not a pipeline flop"
      }
      lappend flops $cell
    }
  }
  foreach flop [lsort -unique $flops] {
    foreach output [get_pins -of_objects [get_cells $flop] -filter "direction == output"] {
      if {![llength [get_nets -quiet -of_objects $output]]} {
        continue
      }
      lassign [walk_forward $output] nets repeaters loads
      lappend far_nets {*}$nets
      lappend far_repeaters {*}$repeaters
      lappend sinks {*}[lmap load $loads { get_full_name $load }]
    }
  }
  if {![llength $sinks]} {
    error "the pipeline flops of $bus drive nothing"
  }

  row bits $bus - - [llength $pins] [llength [lsort -unique $sinks]]
  row sinks $bus "slice outputs" - [llength [lsort -unique $flops]] -
  segment_figures $bus "slice outputs" $near_nets -through $pins
  segment_cells $bus "slice outputs" repeater $near_repeaters
  segment_cells $bus "slice outputs" flop $flops
  row sinks $bus "solve inputs" - [llength [lsort -unique $sinks]] -
  segment_figures $bus "solve inputs" $far_nets -from [get_cells [lsort -unique $flops]]
  segment_cells $bus "solve inputs" repeater $far_repeaters
  foreach net [lsort -unique [concat $near_nets $far_nets]] {
    row bus_net $bus - $net - -
  }
}

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------

# A bus that cannot be walked is written as missing, with the reason.
set list [open $::env(BUS_LIST)]
gets $list
while {[gets $list line] >= 0} {
  lassign [split $line \t] bus kind first second names
  if {[catch {
    set pins [lmap name $names {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "no pin $name"
      }
      set pin
    }]
    switch $kind {
      in     { bus_in $bus $pins $first }
      stream { bus_stream $bus $first $second }
      out    { bus_out $bus $pins $first }
    }
  } message]} {
    row missing $bus - - - $message
  }
}
close $list
close $out
