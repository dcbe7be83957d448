# ==============================================================================
#  dtsp8k_top.func.sdc       8,192-bin top, functional mode, 85 MHz
# ==============================================================================

# The top of the 8,192-bin design has the ports, clocks, modes, budgets and
# instance names of the 16,384-bin top, so the 16,384-bin constraints apply
# as they stand. Its offset macros are RM_IHPSG13_1P_1024x64_c2_bm_bist at
# the same paths (u_cal_store.u_offset_N.u_macro), clocked on A_CLK and read
# on A_DOUT like the 2048x64 macro, and the offset store keeps the two-cycle
# read schedule that the offset read exceptions rest on.
source [file join [file dirname [info script]] dtsp_top.func.sdc]
