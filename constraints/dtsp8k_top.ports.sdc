# ==============================================================================
#  dtsp8k_top.ports.sdc      8,192-bin top variation, drivers, loads, budgets
# ==============================================================================

# The derivative keeps every pin, edge and port budget of the 16,384-bin top.
source [file join [file dirname [info script]] dtsp_top.ports.sdc]
