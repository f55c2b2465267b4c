# MACRO BRANCH
# The SRAM clock pins hang on a branch of their own that arrives ahead of the registers' clock. The
# lead gives the read path that much more time and covers the macros' input hold at the fast corner;
# the write and address paths keep several nanoseconds. Until the tree is built, timing sees the
# lead as an ideal latency on those pins; the clock tree stage builds the branch and drops it.
set macro_clock_lead 0.4
set macro_root_cell sg13g2_buf_16
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name == A_CLK"]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency $macro_clock_pins
} else {
    set_clock_latency [expr {-$macro_clock_lead}] $macro_clock_pins
}

# TREE
# The kit's fanout limit of 8 binds clock nets as well, so no cluster of sinks is larger. The trunk
# crosses up to 5 mm from the west pin to the far corner of channel B, so its buffers stand up to
# 800 um apart; at the 150 um that the builder takes by itself the tree was 51 cells deep and 5.3 ns
# late. A slew limit on every clock net keeps the loads of the clock gates, which come in one size
# only, small. With both, the latest register came 0.8 ns earlier than at 500 um without the limit.
# Skew is bounded, so that no delay goes to data paths.
set clock_cluster_size 8
set clock_buffer_distance 800
set clock_max_transition 0.25
set clock_max_skew 0.3
# Sign-off holds register clock pins to 150 ps at the typical corner; at 0.25 ns the leaves reached
# 176 ps there. The slow corner's aim at the registers is therefore 150 ps.
set clock_sink_slew 0.15
set clock_insertion_limit 3.0

# HOLD
# Hold is repaired to a margin, for the wires that extraction will add and the SRAMs' steep hold tables.
set hold_margin 0.1
