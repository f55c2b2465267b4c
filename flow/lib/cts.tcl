source [file dirname [info script]]/common.tcl
read_stage 6_detail
source [file dirname [info script]]/backend.tcl
read_corners {slow fast}
read_constraints
set_extraction_rules_file $extraction_rules
set_routing_layers -signal $routing_layers -clock $routing_layers
set_max_transition $clock_max_transition -clock_path [all_clocks]

# PORT BUFFERS
# Every port that switches meets the logic through a buffer of its own, at its pin; constant and
# clock ports are left out. An input that already drives a buffer beside logic is passed over by
# the port buffering, so it gets one in front of all its loads.
buffer_ports -inputs -outputs
set top [block_object]
set port_buffer_cell sg13g2_buf_4
foreach port [all_inputs -no_clocks] {
    set net [[$top findBTerm [get_name $port]] getNet]
    set logic 0
    foreach term [$net getITerms] {
        if {![regexp {^sg13g2_(buf|dlygate)} [[[$term getInst] getMaster] getName]]} { set logic 1 }
    }
    if {$logic} {
        insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net
    }
}
detailed_placement

# REGISTER TREES
# One tree for clk and one for ring_clk. The SRAM clock pins leave clk first, so that the register
# tree is balanced without them and their lead does not push the registers later.
set clock_net [[$top findBTerm clk] getNet]
set macro_clock_terms {}
foreach {bank inst} [find_banks] {
    set term [$inst findITerm A_CLK]
    $term disconnect
    lappend macro_clock_terms $term
}
unset_clock_latency $macro_clock_pins
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
    -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew -useful_skew 0 \
    -max_slew $clock_sink_slew

# MACRO BRANCH
# The twelve SRAM clock pins hang on a tree of their own from a buffer at the clock pin, so that they
# see only the trunk's delay. A lead built from cells shrinks with them at the fast corner, where the
# SRAMs' input hold binds, so the branch takes the whole trunk rather than a fixed skew.
set macro_net [odb::dbNet_create $top clk_sram]
$macro_net setSigType CLOCK
set macro_root [odb::dbInst_create $top [$db findMaster $macro_root_cell] clk_sram_root]
[$macro_root findITerm A] connect $clock_net
[$macro_root findITerm X] connect $macro_net
set clock_pin [[lindex [[$top findBTerm clk] getBPins] 0] getBBox]
$macro_root setLocation [expr {[[$top getCoreArea] xMin] + [dbu $keepout_other]}] [$clock_pin yMin]
$macro_root setPlacementStatus PLACED
foreach term $macro_clock_terms { $term connect $macro_net }
global_connect
clock_tree_synthesis -clk_nets [$macro_net getName] -sink_clustering_size $clock_cluster_size \
    -distance_between_buffers $clock_buffer_distance -max_slew $clock_sink_slew
report_cts -out_file [report_file 8_cts.tree.rpt]
detailed_placement

# Port budgets count from the mean clock arrival, which the tree has now fixed.
read_built_constraints
read_shift_mode
estimate_parasitics -placement
report_clock_arrivals 8_cts.clock_before_repair

# REPAIR
repair_design {*}$design_margins
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name [report_file 8_cts.placement.rpt]

estimate_parasitics -placement
report_clock_arrivals 8_cts.clock
report_timing_summary 8_cts.timing
report_hold_summary 8_cts.timing
write_stage 8_cts
