# ==============================================================================
#  dtsp8k_slice.func_100mhz.sdc 8,192-bin slice, functional mode, 100 MHz
# ==============================================================================

# Same ports, clock and budgets as the 16,384-bin slice at this grade
source [file join [file dirname [info script]] dtsp_slice.func_100mhz.sdc]
