# ============================================================================
# dtsp_top.tcl
# Layout settings of the top level, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The strip keeps its aspect ratio by its height, with bands of rows north
# and south of the slices. The slices follow in instance order eastwards,
# with channels between regions.
set strip_aspect          4.5
set aspect_tolerance      0.02
set die_area_max          13150000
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
set memory_side           west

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
# Centre of the ground strap in each channel, from its west edge, midway
# between the channel's supply strap and the slice
set channel_strap_net     VSS
set channel_strap_offset  24.32

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.60
# The seed can be drawn anew for a trial from the environment
set place_seed            [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 2}]
set max_displacement      200
set max_wire_length       0
# The placer leaves the netlist alone, and each slice's 21 bin-stream and
# control flops are moved to its channel after it.
set place_resize_overflow 0
set transport_flops       84
# A fifth of the nets over the slices take each band, the rest the
# corridor, with the bands' repeaters over the band's rows in the channels.
set band_lane_share       0.2
set band_rows             8
set repeater_cell         sg13g2_buf_8

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set worst_path_count      200
set clock_fanout          8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# scan_in[15:0] and scan_out[15:0] are wired to the slices in the RTL
set scan_in_ports         {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set scan_out_ports        {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
# Four chains, each beginning and ending on clk_core. The clk_host and
# clk_ring flops lie in the middle of the last chain, behind lockup latches.
set scan_groups           {{{clk_core clk_host clk_ring} 4}}
set scan_home             clk_core
set scan_stripes          columns

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set pin_clock_gate        {}
set tree_cluster_size     8
set tree_max_skew         0.15
# The top's trees hold a few hundred sinks each at most, and most of them run
# in every phase, idle included. Their cells stop at buf_8, which drives a
# cluster of eight clock pins with a sharp edge.
set tree_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set hold_margin           0.10
# Repair on estimated wires sees the slow corner's capacitance 12% lower than
# sign-off's parasitics give it.
set setup_margin          0.2

# The routed top is repaired once more on extracted wires, where nets across
# the strip break slew, load and fanout limits that the estimates met. Its
# scan inputs cross the strip through small cells, and at sign-off's slow
# corner capacitance they read up to 0.7 ns slower than that repair sees.
set routed_repair         1
set routed_setup_margin   1.0
# Slew and load kept this many percent inside their limits, since the same
# capacitance left a 1.6 mm net in the south rows 0.7% over its slew limit.
set routed_slew_margin    15

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The trunk runs east along the band from the clk_core port, with a hop in
# each channel. Each slice branch ends in an entry buffer at the slice's
# clock pin and is padded until the four entries arrive together. The top's
# own sinks hang on taps by region and clock gate, padded to the slice sinks.
set trunk_cell            sg13g2_buf_16
set trunk_entry_cell      sg13g2_buf_8
set trunk_pad_cell        sg13g2_buf_4
set trunk_root_x          12.0
# The region's free-running taps stand in its logic column, east of the
# offset macros
set trunk_tap_x           960.0
set trunk_hop_offset      7.56
set trunk_entry_spread    0.10
set trunk_rule            trunk_rule
# Top groups are raised to the slice sinks by delay cells, trimmed with the
# smallest buffer
set tree_pad_cell         sg13g2_dlygate4sd3_1
set tree_trim_cell        sg13g2_buf_1

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# A channel's clock cells stand within this height of the trunk's: its hop,
# entry, tap, the tap's pads and trims and the transport gate's copy were
# 21 to 36 um above it in release 2.1's first layout (run r28). A group with
# a flop stands within the reach less this of the trunk's height.
set spare_trunk_spread    40.0
# The strip along the west edge of the band between the offset macros holds
# the clock and reset pin buffers and the tie-offs of the macros' western
# pins, and the placer puts no register there: in run r28 none stood within
# 149 um of the strip's southern group. Its groups hold gates alone.
set spare_port_strip      200.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The channels between the slices carry the repeaters, transport flops,
# trunk and diodes in 33 um, and their mouths at
# the corridor overflow at any cut below Metal5. Metal5 keeps its cut,
# since the corridor over the slices does not close in detailed routing when
# the global route fills it.
set route_adjustments     {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.2 TopMetal1 0.0}
# Nets into the slices cross them on Metal5 in the corridor, or on Metal3
# and Metal5 in the bands, and turn on Metal4 in the channels.
set corridor_net_layers   Metal3-Metal5
# Nets that cross a slice share its Metal5 corridor, and the detailed router
# has needed five calls there to clear the last shorts.
set route_rounds          8
