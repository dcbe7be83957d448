# ==============================================================================
#  dtsp8k_slice.ports.sdc    8,192-bin slice variation, drivers, loads, budgets
# ==============================================================================

# The derivative's slice faces the same transport flops and repeaters of the
# top, over the same strip length, so its budgets are those of the
# 16,384-bin slice.
source [file join [file dirname [info script]] dtsp_slice.ports.sdc]
