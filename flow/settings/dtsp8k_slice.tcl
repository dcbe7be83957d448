# ============================================================================
# dtsp8k_slice.tcl
# Layout settings of the 8,192-bin slice, by stage
# ============================================================================

# The slice of the 16,384-bin design sets every stage, and only what the
# derivative changes is set again below.
set shared_level          dtsp_slice
source [file join [file dirname [info script]] $shared_level.tcl]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# The banks are the 1024x64 macro. Its -55 C view stands in at the fast
# corner, as the 2048x64 macro's does.
set sram_cell             RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_lef              $platform_lef_dir/$sram_cell.lef
set slow_liberty          [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                $kit_dir/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib]
set fast_liberty          [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                $kit_dir/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib]
set typ_liberty           [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                                $kit_dir/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The width and the two-by-two banks are those of the 16,384-bin slice, and
# the band between the bank rows is the free variable. The trial layout of
# the derivative's slice grew from 191,731 um2 synthesized to 296,894 um2
# with scan flops, tree, hold and repair buffers (1.55, against 1.54 on the
# 16,384-bin slice). At 52% over the width that takes a band of
# 296,894 / (0.52 x 1,608.96) = 354.85 um, and with the two bank rows of
# 2 x (336.46 + 2 x 10) = 712.92 um the core rounds up to 283 rows. The band
# is then 356.82 um and the outline 1,608.96 x 1,069.74 um. On it the
# layout holds 296,979 um2 (51.7%) before the routed hold repair below, and
# 300,065 um2 (52.3%) after it.
set band_height           356.82

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The slice keeps 0.10 ns of hold after routing. Its first routed layout
# read 0.080 ns at the fast corner, on 29 scan inputs and 5 bank data pins
# below 0.10 ns, because extraction gave their short nets less load than the
# placement's estimate that the tree's hold repair used. Hold is therefore
# mended once more on the routed database, which added 420 cells and left
# 0.130 ns on the extracted fast corner.
set routed_repair         1
set routed_hold_margin    0.10
