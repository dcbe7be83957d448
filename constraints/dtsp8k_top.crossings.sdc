# ==============================================================================
#  dtsp8k_top.crossings.sdc  8,192-bin top clock-domain crossings and resets
# ==============================================================================

# The FIFO, ring handshake and reset synchronizers are those of the
# 16,384-bin top, under the same names, so the bounds and their reasons
# apply unchanged. core_period is set by the caller.
source [file join [file dirname [info script]] dtsp_top.crossings.sdc]
