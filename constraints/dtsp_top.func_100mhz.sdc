# ==============================================================================
#  dtsp_top.func_100mhz.sdc   Top-level constraints, functional mode, 100 MHz
# ==============================================================================

set core_period            10.000
set core_setup_uncertainty 0.300

source [file join [file dirname [info script]] dtsp_top.func_shared.sdc]
