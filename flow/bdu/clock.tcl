# MACRO BRANCH
# The SRAM clock pins hang on a branch of their own that arrives ahead of the registers' clock. The
# advance gives the read path that much more time and covers the macros' input hold at the fast
# corner; the write and address paths keep several nanoseconds. Until the tree is built, timing sees
# the advance as an ideal latency on those pins; the clock tree stage builds the branch and drops it.
set macro_clock_advance 0.4
set macro_root_cell sg13g2_buf_16
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name == A_CLK"]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency $macro_clock_pins
} else {
    set_clock_latency [expr {-$macro_clock_advance}] $macro_clock_pins
}

# TREE
# The kit's fanout limit of 8 binds clock nets as well, so no cluster of sinks is larger. The trunk
# crosses up to 5 mm from the west pin to the far corner of channel B. At the slow corner a buffer
# costs about 0.2 ns and 1 mm of clock wire far less, so the buffers stand up to 1.4 mm apart: on
# the tree stage's estimates the latest register came 0.3 ns earlier than at 800 um (2.44 against
# 2.73 ns), at 500 um it had been 0.8 ns later than at 800, and at the 150 um that the builder takes
# by itself the tree was 51 cells deep and 5.3 ns late. A slew limit on every clock net keeps the
# loads of the clock gates, which come in one size only, small.
# The builder reads a skew bound under 1 as a share of the period, so 0.3 leaves it 3.3 ns: it builds
# its own balance, 546 ps across the registers at the slow corner. A share of 3% or less gave 389 ps
# on 9% more clock wire, but global-route overflow near channel B rose with it, and in the narrow
# outline detailed routing did not converge (run 011). The late branches that matter at the ports
# are those behind clock gates, which the gate buffers below bring forward.
set clock_cluster_size 8
set clock_buffer_distance 1400
set clock_max_transition 0.25
set clock_max_skew 0.3
# Sign-off holds register clock pins to 150 ps at the typical corner. At 0.25 ns the leaves reached
# 176 ps there; with an aim of 150 ps at the slow corner 32 register clock pins still reached up to
# 187 ps at the typical corner after routing (run 010). A hard limit of 150 ps at the register pins
# (0 leaves it off) gave no sharper leaves on the placed tree and more overflow in the narrow outline,
# and an aim of 120 ps with it more again (run 011), so the aim stays at 150 ps.
set clock_slew_aim 0.15
set clock_sink_slew 0
# Each SRAM clock pin gets a buffer of its own just outside its keep-out, so that no leaf of the
# macro branch drives a long wire into a pin: in run 010 one such wire gave bank 1 of the narrow
# outline a clock slew of 0.963 ns and an antenna ratio of 401.
set macro_leaf_cell sg13g2_buf_4
set clock_gate_cell sg13g2_slgcp_1
set gate_buffer_cell sg13g2_buf_8
set clock_insertion_limit 3.0

# HOLD
# Hold is repaired to a margin, for the wires that extraction will add and the SRAMs' steep hold tables.
set hold_margin 0.1
# Registers behind one clock gate are split into regions of at most this width and height, each
# with its own copy of the gate. Regions of 400 um left the report unit's store registers three
# levels behind their gate and the latest register at 2.99 ns on the tree stage's estimates; 200 um
# gave 2.73 ns, for 446 gate copies in the full outline.
set gate_region 200.0
