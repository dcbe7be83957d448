# ============================================================================
# common.tcl
# Kit, corners and power grid shared by both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set kit_dir            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef           $platform_lef_dir/sg13g2_tech.lef
set cell_lef           $platform_lef_dir/sg13g2_stdcell.lef
set sram_lef           $platform_lef_dir/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
set sram_cell          RM_IHPSG13_1P_2048x64_c2_bm_bist
set site               CoreSite
set site_width         0.48
set row_height         3.78

# Rows stand one site and one row inside the die. The wells of the edge
# cells reach up to 0.39 um past the cell and the rails' via stacks 0.63 um
# past the rail, and the outline in the abstract must hold every shape.
set row_inset_x        0.48
set row_inset_y        3.78

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAM has no view at -40 C, so its -55 C view stands in at the fast corner.
set corners            {slow fast}
set slow_liberty       [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib]
set fast_liberty       [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib]
set typ_liberty        [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                             $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib]
set setup_corner       slow
set hold_corner        fast
set ocv_late           1.05
set ocv_early          0.95

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set dont_use_cells     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tree_buffer        sg13g2_buf_8
set tie_cells          {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}
set tie_separation     1.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups for metal-only changes, each within the reach of every cell of its
# area. A full group serves the logic, a small one the channels at the
# height of their transport flops and trunk taps, and a group of gates the
# rest of the channels, which hold repeaters alone and no clock. Every input
# is tied low through the group's own tie cells.
set spare_reach        150.0
# A group stands up to half a row and a site from its grid point, so the grid
# is planned for the reach less this margin.
set spare_margin       5.0
set spare_full         {sg13g2_dfrbp_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_buf_4}
set spare_small        {sg13g2_dfrbp_1 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_buf_4}
set spare_gates        {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_buf_4}
set spare_tie          sg13g2_tielo
set spare_tie_fanout   8

# ----------------------------------------------------------------------------
# Tracks and channels
# ----------------------------------------------------------------------------

# Tracks of Metal1 to Metal5 on the cells' grid in both directions
set track_pitch_x      0.48
set track_pitch_y      0.42
set channel_min        20.0
set channel_max        40.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Metal1 carries the rails and cell pins, TopMetal2 is the chip's grid.
set signal_layers      Metal2-TopMetal1
set clock_layers       Metal2-TopMetal1
set top_signal_layer   TopMetal1
set barred_layers      {TopMetal2}
set pin_layer_h        Metal3
set pin_layer_v        Metal2
set corridor_layer     Metal5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# TopMetal1 straps of both levels share pitch and offset in die coordinates,
# so the top's straps land on the slice's strap pins. The pitch is chosen
# by the floorplan so that every slice origin falls on it.
set strap_layer        TopMetal1
set strap_width        2.2
set strap_pitch_target 82.0
set strap_offset       20.0
set rail_layer         Metal1
set rail_width         0.44
set macro_grid_layer   Metal5
set macro_strap_width  2.0
set macro_strap_pitch  16.0
set supply_net         VDD
set ground_net         VSS
set ir_budget_pct      1.5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each flop of the netlist and its scan twin, and the lockup latch placed
# where a chain passes from one clock domain to the next.
set scan_flops         {sg13g2_dfrbpq_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2}
set scan_enable        scan_en
set lockup_cell        sg13g2_dllrq_1
set lockup_tie         sg13g2_tiehi/L_HI
set scan_stripe        20.0

# Synchronizer flops, kept in stage order within a chain and never last
set synchronizer_cells {*.sync_stage* *.release_first* *.release_second*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global-route capacity cut by layer, on tracks that match the cells' grid.
# Metal2 and Metal3 carry the cells' pin access.
set route_adjustments  {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.0}
set antenna_diode      sg13g2_antennanp
set antenna_margin     10
set fill_cells         {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set route_rounds       5
set routed_hold_margin 0.08
# Routed repair extracts at one capacitance, which sign-off raises by 12% at
# the slow corner: the margin covers that on the long nets of the top.
set routed_setup_margin 0.3
set routed_slew_margin  0
set rcx_rules          $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# The extraction rules have one process corner. The sign-off parasitics take
# its capacitance 12% higher at the slow corner and 12% lower at the fast
# one, and the flow's extracted timing does the same.
set wire_cap_scale     {slow 1.12 typ 1.00 fast 0.88}
