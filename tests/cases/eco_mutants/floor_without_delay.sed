# ============================================================================
# floor_without_delay.sed
# TD left out of the floor for flag and period
# ============================================================================

/^  assign period_floor /s/21'(trig_delay) + //
