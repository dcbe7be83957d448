# ============================================================================
# not_read.sed
# Flag not read, STATUS bit 12 reads 0
# ============================================================================

s/^  assign status_value = {19'd0, floor_used,/  assign status_value = {19'd0, 1'b0,/
