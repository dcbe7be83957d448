# ============================================================================
# dtsp_top.tcl
# Layout settings of the top level, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The strip keeps its aspect ratio by the width of the top region. The
# slices follow in instance order eastwards, with channels between regions.
set strip_aspect          4.5
set edge_margin           10.0
set macro_halo            10.0
set block_halo            2.0
set north_orientation     R0
set south_orientation     MX
set slice_master          dtsp_slice
set slice_count           4
set core_margin           0.0

# The top region is never narrower than its offset macros and its own
# logic at this utilization, whatever the aspect ratio asks.
set region_utilization    0.55
set cell_area_growth      1.15

# Pins by edge. The ADC pins lie on the west third of the north edge, and
# every edge keeps its pins within the top region.
set pins_north_west       {adc_as_data* adc_st_data*}
set pins_north            {laser_trig laser_code}
set pins_west             {clk_core}
set pins_south            {clk_host host_* clk_ring ring_* rst_* scan_* test_mode}
set pin_pitch             2.52
set clock_port            clk_core

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_pins            {TopMetal1}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.60
set place_seed            1
set max_displacement      200
set max_wire_length       0
set repeater_cell         sg13g2_buf_8

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set worst_path_count      200
set clock_fanout          8
