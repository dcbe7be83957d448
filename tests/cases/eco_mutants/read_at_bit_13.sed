# ============================================================================
# read_at_bit_13.sed
# Flag read at STATUS bit 13 instead of 12
# ============================================================================

s/^  assign status_value = {19'd0, floor_used,/  assign status_value = {18'd0, floor_used, 1'b0,/
