# ============================================================================
# dtsp_slice.tcl
# Layout settings of the slice, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows from the target utilization of the band between the
# macro rows. The growth from the synthesized area to the final area, with
# scan flops, tree, hold and repair buffers, measured 1.54 on the first routed
# slice, 285,570 of 186,048 um2 (1.14 at the first placement, before scan).
# A band height given here fixes the outline, as it must be from RTL freeze
# on. Release 2.0 keeps the band of release 1.2 (343.34 um, an outline of
# 1,608.96 x 1,636.74 um), so that the chip's floorplan does not change, and
# its capture enables raise the utilization a little above the target.
set target_utilization    0.52
set utilization_tolerance 0.03
set cell_area_growth      1.54
set band_height           343.34
set macro_halo            10.0
set macro_columns         2
set macro_rows            2
set north_orientation     R0
set south_orientation     MX
set core_margin           0.0

# Every signal pin lies on the west edge within the band, with the clock
# entry at the band's centre line.
set pin_pitch             2.52
set clock_port            clk_core

# The Metal5 corridor carries the top's nets over the slice. It is sized
# for the ports of the slices behind this one at the given track usage.
set corridor_usage        0.5
set slices_behind         3

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_pins            {TopMetal1}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.62
set place_seed            1
set max_displacement      200
set max_wire_length       0
set repeater_cell         sg13g2_buf_8

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set worst_path_count      200
set clock_fanout          8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_in_ports         {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports        {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
# Four chains on the one clock
set scan_groups           {{{clk_core} 4}}
set scan_home             clk_core
set scan_stripes          rows

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The region gate stands at the clock pin and the whole tree hangs below it.
# Cluster size is held to the library's fanout limit of 8.
set pin_clock_gate        u_region_gate.u_cell
set tree_cluster_size     8
set tree_max_skew         0.15
set hold_margin           0.10
# The SRAM inputs keep a larger hold margin, so that the flat design across
# both levels keeps one too, and a delay cell takes no setup slack below 1 ns.
set macro_hold_margin     0.15
set macro_setup_reserve   1.0
set macro_hold_cell       sg13g2_dlygate4sd1_1
set setup_margin          0.0
set routed_repair         0
set tree_pad_cell         sg13g2_buf_4
