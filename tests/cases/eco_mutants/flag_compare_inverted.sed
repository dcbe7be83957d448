# ============================================================================
# flag_compare_inverted.sed
# Flag set above the floor instead of at or below
# ============================================================================

/^  assign floor_start /s/&& period_low/\&\& !period_low/
