# ==============================================================================
#  dtsp8k_slice.reads.sdc    Two-cycle reads of the 1024x64 banks
# ==============================================================================

# The banks are RM_IHPSG13_1P_1024x64_c2_bm_bist macros at the same paths
# (u_accumulator.u_bank_N.u_macro), clocked on A_CLK and read on A_DOUT like
# the 2048x64 macro. The accumulator keeps the two-cycle read schedule and
# its assertions at 8,192 bins, so the exceptions and their reason apply
# unchanged, although the shorter access of about 7.3 ns would fit one
# cycle. slice_path is set by the caller as for the 16,384-bin slice.
source [file join [file dirname [info script]] dtsp_slice.reads.sdc]
