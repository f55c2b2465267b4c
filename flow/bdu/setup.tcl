set design_top bdu

# OUTLINE
set start_utilization 0.47
set aspect_ratio 1.5
set core_margin_x 4.80
set core_margin_y 3.78
# The narrow revision's cut fixes the macro places of both outlines.
set narrow_cut_share 0.025
set east_cut_share 0.0

# MACROS
set keepout_pin_edge 5.0
set keepout_other 2.0
set column_gap 4.0
# Channel B carries the wiring of strip N's pins and of the east pins along the block, beside its
# cells; below 150 um its horizontal layers overflowed at global route.
set channel_a_least_height 60.0
set channel_b_least_height 150.0
# Rows of channel B outside its fence, for the clock and repair buffers of its registers.
set channel_b_free_height 11.34
set fence_least_width 20.0

# PLACEMENT
# Against 0.60 this left less global-route overflow at the mouth of the gutter (run 009).
set place_density 0.50
set routing_layers Metal2-Metal5

# POWER GRID
# TopMetal1 straps of both supplies, on its tracks, cross every stretch of rows wider than 39 um: the
# gutter and the east side of the full outline are both wider.
set grid_top_strap_width 3.0
set grid_top_strap_pitch 38.76
set grid_top_strap_offset 9.12
set grid_macro_strap_width 2.0
set grid_macro_strap_pitch 40.0
set grid_macro_strap_offset 10.0

# SCAN
set scan_band_height 60.0

# RESET AND TEST TREES
# The kit's fanout limit, and the buffer for a group of loads by the group's width plus height.
set tree_fanout 8
set tree_buffer_cells {150 sg13g2_buf_4 600 sg13g2_buf_8 100000 sg13g2_buf_16}
