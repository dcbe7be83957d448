# ==============================================================================
#  dtsp8k_slice.func.sdc     8,192-bin slice, functional mode, 85 MHz
# ==============================================================================

# The slice of the 8,192-bin design has the ports, clock, modes and instance
# names of the 16,384-bin slice, and its 1024x64 banks carry the pins of the
# 2048x64 macro, so the 16,384-bin constraints apply as they stand.
source [file join [file dirname [info script]] dtsp_slice.func.sdc]
