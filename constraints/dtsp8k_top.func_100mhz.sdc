# ==============================================================================
#  dtsp8k_top.func_100mhz.sdc 8,192-bin top, functional mode, 100 MHz
# ==============================================================================

# Same clocks, ports and budgets as the 16,384-bin top at this grade
source [file join [file dirname [info script]] dtsp_top.func_100mhz.sdc]
