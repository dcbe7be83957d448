# ==============================================================================
#  ring_read_twice.sed   Ring read repeated in the settle cycle
# ==============================================================================

s/^\( *assign access_read = state == READ\);/\1 || state == SETTLE;/
