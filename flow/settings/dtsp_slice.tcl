# ============================================================================
# dtsp_slice.tcl
# Layout settings of the slice, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows from the target utilization of the band between the
# macro rows. The growth from the synthesized area to the placed area with
# tree and repair measured 1.14 at the first trial placement. A band height
# given here fixes the outline, as it must be from RTL freeze on.
set target_utilization    0.52
set utilization_tolerance 0.03
set cell_area_growth      1.15
set band_height           {}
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
