# ==============================================================================
#  dtsp_slice.func.sdc        Slice constraints with two faults
# ==============================================================================

source [file join [file dirname [info script]] .. .. .. constraints dtsp_slice.func.sdc]

# A port of the top, which the slice does not have
set_input_delay -clock clk_core 5.3 [get_ports adc_as_data*]

# corr_valid loses its output budget and is left unconstrained
unset_output_delay {*}$core_edge [get_ports corr_valid]
