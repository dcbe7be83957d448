# ============================================================================
# strict_compare.sed
# Floor comparison strict, below the floor only
# ============================================================================

/^  assign period_low /s/!(\(.*\) > period_floor)/(\1 < period_floor)/
