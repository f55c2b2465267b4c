set design_top bdu

# OUTLINE
set start_utilization 0.47
set aspect_ratio 1.5
# The full outline of releases 1.3 and 1.4, in which the top has placed the block and every pin
# (tests/cases/pins/); the narrow outline is cut from it. At 47% the netlist of release 1.5 alone
# would give a die 1.44 um wider.
set held_outline {3616.32 2411.64}
set core_margin_x 4.80
set core_margin_y 3.78
# The narrow revision's cut fixes the macro places of both outlines.
set narrow_cut_share 0.025
set east_cut_share 0.0

# MACROS
set keepout_pin_edge 5.0
set keepout_other 2.0
set column_gap 4.0
# Channel B carries the wiring of strip N's pins, of the east pins and of the link's north end
# along the block, beside its cells. At 149.76 um it was full across its height at the gutter's
# east mouth, and nets spilt onto Metal5 over the SRAMs' edge rows, whence they stepped back through
# gcell edges with no vertical track (release 1.3: 29 and 64 edges over full capacity). It spans 28
# of the global router's gcells, 198.6 um, with both SRAM edges 1.5 um inside its outer gcell rows:
# with the edges on gcell lines, nets over an SRAM's edge row still stepped down through edges with
# no track (13 in the first trial, at 27 gcells); with 4.2 um inside, as in release 1.3, the row lost
# its vertical tracks. Channel A takes what is left, and in the narrow outline its cells spill into
# the gutter beside strip S, which starts placement above the floorplan's 65% (signoff/pending).
# 26, 25 and 24 gcells left it at 65.9, 66.1 and 65.2%; 23 gcells (63.2%) left 22 and 56 gcell edges
# over full capacity, and the router gave up the rules of 42 and 35 nets; with rules on the tree
# roots alone it still gave up 13 and 14, clock trunks and the reset root among them.
set gcell_size 7.2
set channel_b_gcells 28
set gcell_edge_inset 1.5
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

# PINS
# The west and east pins keep the places of release 1.3 whatever the channels' heights: the first
# pin from the south and the pitch. North and south pins are centred on the gutter.
set west_pin_start 744.24
set west_pin_pitch 4.20
set east_pin_start 1636.74
set east_pin_pitch 2.10

# SCAN
set scan_band_height 60.0

# CROSSTALK RULES
# Tree nets that the builder drives at drive 16, and clock nets as long, get a routing rule before the
# first global route. In release 1.3 the designed trees' nets over the budget were all of this kind;
# with a rule on every net over 150 um (690 nets), the router gave up 80 to 120 of them.
set quiet_rule_span 600.0
set clock_trunk_span 600.0

# RESET AND TEST TREES
# The kit's fanout limit, and the buffer for a group of loads by the group's width plus height.
set tree_fanout 8
set tree_buffer_cells {150 sg13g2_buf_4 600 sg13g2_buf_8 100000 sg13g2_buf_16}
