# ============================================================================
# set_without_idle.sed
# Flag set by START alone, without the idle phase
# ============================================================================

/^  assign floor_start /s/start_accept/start/
