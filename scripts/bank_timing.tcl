# ============================================================================
# bank_timing.tcl
# Read capture and write slack at every SRAM macro, flat
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set out [open $::env(TIMING_TABLE) w]
puts $out "kind\tmacro\tcorner\tvalue\tendpoint\tstartpoint"

proc row {args} {
  puts $::out [join $args \t]
}

# Worst path that ends on a data or macro pin. The capture flops also feed
# their scan chain, and a chain's last flop the scan output port, and those
# paths are left to flat timing.
proc worst_path {option objects delay corner} {
  foreach path [find_timing_paths $option $objects -path_delay $delay -scene $corner -sort_by_slack \
                  -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[string first / [get_full_name $endpoint]] >= 0 && [get_property $endpoint lib_pin_name] ne "SCD"} {
      return $path
    }
  }
  error "no $delay path $option [llength $objects] objects at $corner"
}

proc path_row {kind macro corner path} {
  row $kind $macro $corner [format %.4f [get_property $path slack]] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
}

# ----------------------------------------------------------------------------
# Liberty views of the macro
# ----------------------------------------------------------------------------

foreach corner $corners {
  foreach liberty [set ${corner}_liberty] {
    set view [expr {[string match *$sram_cell* [file tail $liberty]] ? $sram_cell : "cells"}]
    row liberty $view $corner - $liberty -
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $sram_cell"] { get_full_name $cell }]]
foreach macro $macros {
  if {[catch {
    set dout [get_pins $macro/A_DOUT*]

    # Read data should go into a flop with at most two cells of logic in
    # front, which synthesis may need for the load enable of a capture that
    # holds its word between reads. Repeaters on the way are followed.
    set captures {}
    set count(direct) 0
    set count(repeated) 0
    set count(logic) 0
    foreach pin $dout {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} {
        error "[get_full_name $pin] is not connected"
      }
      set pending [list [list $net direct 0]]
      set reached {}
      while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net kind depth
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_property $load instance]
          set outputs [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
          if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            foreach output $outputs {
              lappend pending [list $output [expr {$kind eq "direct" ? "repeated" : $kind}] $depth]
            }
          } elseif {[get_property $cell is_sequential]} {
            if {[get_property $load lib_pin_name] eq "D"} {
              lappend captures [get_full_name $cell]
              lappend reached $kind
            }
          } elseif {$depth < 2 && [get_property $cell ref_name] ne $sram_cell} {
            foreach output $outputs {
              lappend pending [list $output logic [expr {$depth + 1}]]
            }
          }
        }
      }
      if {![llength $reached]} {
        error "[get_full_name $pin] reaches no capture flop"
      }
      foreach kind {direct repeated logic} {
        if {$kind in $reached} {
          incr count($kind)
          break
        }
      }
    }
    row capture $macro - [llength [lsort -unique $captures]] $count(direct),$count(repeated),$count(logic) -

    path_row read $macro slow [worst_path -through $dout max slow]
    if {[llength $captures]} {
      path_row modify $macro slow [worst_path -from [get_cells [lsort -unique $captures]] max slow]
    }
    set data [get_pins $macro/A_DIN*]
    set address [get_pins $macro/A_ADDR*]
    set control [get_pins [list $macro/A_MEN $macro/A_WEN $macro/A_REN]]
    foreach {kind pins} [list data $data address $address control $control] {
      foreach pin $pins {
        if {![llength [get_nets -quiet -of_objects $pin]]} {
          error "[get_full_name $pin] is not connected"
        }
      }
      path_row $kind $macro slow [worst_path -to $pins max slow]
    }
    foreach corner $corners {
      path_row hold $macro $corner [worst_path -to [concat $data $address $control] min $corner]
    }
  } message]} {
    row missing $macro - - - $message
  }
}
close $out
puts "bank_timing: [llength $macros] macros"
