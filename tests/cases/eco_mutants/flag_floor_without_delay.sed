# ============================================================================
# flag_floor_without_delay.sed
# Flag compared with a floor that leaves out TD
# ============================================================================

/^  assign floor_start /s/period_low;/!({1'b0, shot_period} > 21'(FIBER_BINS + CODE_LENGTH + FLOOR_MARGIN));/
