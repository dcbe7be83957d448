# ==============================================================================
#  dtsp8k_top.shift.sdc      8,192-bin top, scan shift mode
# ==============================================================================

# Same chains, ports and shift clocks as the 16,384-bin top
source [file join [file dirname [info script]] dtsp_top.shift.sdc]
