# ==============================================================================
#  bank_enable_held.sed  Bank enable held one cycle past each read
# ==============================================================================

s/^\( *bank_enable\[k\] *<= read_hit | write_hit\);/\1 | bank_read_enable[k];/
