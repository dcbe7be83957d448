# ==============================================================================
#  dtsp8k_slice.flow.sdc     8,192-bin slice constraints for the layout flow
# ==============================================================================

# The layout closes the 100 MHz grade, with scan_en and test_mode free, as
# for the 16,384-bin slice.
source [file join [file dirname [info script]] dtsp_slice.flow.sdc]
