# ==============================================================================
#  dtsp8k_slice.shift.sdc    8,192-bin slice, scan shift mode
# ==============================================================================

# Same chains, ports and shift clock as the 16,384-bin slice
source [file join [file dirname [info script]] dtsp_slice.shift.sdc]
