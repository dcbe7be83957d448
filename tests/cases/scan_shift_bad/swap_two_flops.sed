# Exchanges the places of x_value[31] and y_value[32] of correlator stage 5 in
# one slice chain for scripts/scan_shift. The chain keeps its length, so only
# the held bits show the new order.
/^ sg13g2_sdfrbp_1 \\u_golay_corr\.g_stage\[5\]\.g_inner\.y_value\[32\]\$_DFF_PN0_  (/,/;/s/\.SCD(\\u_golay_corr\.g_stage\[5\]\.g_inner\.x_value\[31\] )/.SCD(\\u_golay_corr.g_stage[5].g_inner.y_value[31] )/
/^ sg13g2_sdfrbp_1 \\u_golay_corr\.g_stage\[5\]\.g_inner\.x_value\[31\]\$_DFF_PN0_  (/,/;/s/\.SCD(\\u_golay_corr\.g_stage\[5\]\.g_inner\.y_value\[31\] )/.SCD(\\u_golay_corr.g_stage[5].g_inner.y_value[32] )/
/^ sg13g2_sdfrbp_1 \\u_golay_corr\.g_stage\[5\]\.g_inner\.y_value\[35\]\$_DFF_PN0_  (/,/;/s/\.SCD(\\u_golay_corr\.g_stage\[5\]\.g_inner\.y_value\[32\] )/.SCD(\\u_golay_corr.g_stage[5].g_inner.x_value[31] )/
