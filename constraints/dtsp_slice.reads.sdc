# ==============================================================================
#  dtsp_slice.reads.sdc       Two-cycle bank reads of one slice
# ==============================================================================

# A bank's read data is loaded into its capture flops at the second edge after
# the macro's read edge, and the bank takes no access in between, as the
# accumulator asserts. The access time therefore has two cycles, and the hold
# check stays at the launching edge. slice_path is empty for the slice alone
# and names the instance, with its divider, in flat timing of the top.
set bank_macros   [get_cells ${slice_path}u_accumulator.u_bank_*.u_macro]
set bank_captures [get_cells ${slice_path}u_accumulator.capture_word*]
set_multicycle_path -setup 2 -from $bank_macros -to $bank_captures
set_multicycle_path -hold  1 -from $bank_macros -to $bank_captures
