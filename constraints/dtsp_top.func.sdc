# ==============================================================================
#  dtsp_top.func.sdc          Top-level constraints, functional mode, 85 MHz
# ==============================================================================

set core_period            11.764
set core_setup_uncertainty 0.353

source [file join [file dirname [info script]] dtsp_top.func_shared.sdc]
