# ============================================================================
# dtsp8k_top.tcl
# Layout settings of the 8,192-bin top level, by stage
# ============================================================================

# The top of the 16,384-bin design sets every stage, and only what the
# derivative changes is set again below.
set shared_level          dtsp_top
source [file join [file dirname [info script]] $shared_level.tcl]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# The offset tables are the 1024x64 macro. Its -55 C view stands in at the
# fast corner, as the 2048x64 macro's does.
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

set slice_master          dtsp8k_slice

# The strip keeps the four slices in a row, so it is about as long as the
# 16,384-bin strip and two thirds as high, not 4.5:1. The slices stand nine
# rows above the south edge with nine rows to the north, as in the
# 16,384-bin strip, whose bands hold eight rows of lane repeaters in the
# channels and the joining stripes.
set strip_band_rows       9

# The top region is then the least whole number of strap pitches, less
# channel 0, whose area beside the offset macros holds the top's final
# cells at this utilization. The growth from synthesized to final cells was
# 1.54 on the 16,384-bin top (366,685 of 238,031 um2, release 2.1), and the
# utilization is the top's placement density.
set cell_area_growth      1.54
set region_utilization    0.60
