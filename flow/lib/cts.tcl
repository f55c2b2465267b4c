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
buffer_unbuffered_ports
detailed_placement

# REGISTER TREES
# One tree for clk and one for ring_clk. The SRAM clock pins leave clk first, so that the register
# tree is balanced without them and their advance does not push the registers later.
set clock_net [[$top findBTerm clk] getNet]
set macro_clock_terms {}
foreach {bank inst} [find_banks] {
    set term [$inst findITerm A_CLK]
    $term disconnect
    lappend macro_clock_terms $term
}
unset_clock_latency $macro_clock_pins
build_register_tree

# CLOCK GATE OUTPUTS
# The clock gates come in one size, and the tree builder leaves each gate driving its branch's root
# buffer wherever that lands. In run 011 the report unit's data gate drove 0.12 pF at a slew of
# 0.76 ns, which put rpt_data's registers 1.2 ns after the mean arrival in the narrow outline. A
# gate whose output reaches a load farther than the given distance gets a buffer beside it.
set gate_reach 50.0
set gate_buffers 0
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set output [$inst findITerm GCLK]
    set gated_net [$output getNet]
    if {$gated_net eq "NULL"} continue
    lassign [$output getAvgXY] found gate_x gate_y
    set loads {}
    set far 0
    foreach term [$gated_net getITerms] {
        if {[$term isOutputSignal]} continue
        lappend loads $term
        lassign [$term getAvgXY] found x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > [dbu $gate_reach]} { set far 1 }
    }
    if {!$far} continue
    set buffer [buffer_clock_loads $gated_net $loads $gate_buffer_cell [$inst getName]_gate_buffer \
        [$gated_net getName]_gate_buffer [$inst getLocation]]
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group addInst $buffer }
    incr gate_buffers
}
global_connect
puts "buffers at clock gate outputs: $gate_buffers"

# MACRO BRANCH
# The twelve SRAM clock pins hang on a tree of their own from a buffer at the clock pin, so that they
# see only the trunk's delay. An advance built from cells shrinks with them at the fast corner, where the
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
build_macro_tree [$macro_net getName]

# Each SRAM clock pin is driven by a buffer of its own beside it, just outside the pin edge's
# keep-out, so that the branch's long wires end at buffer inputs, not at the macros' pins.
foreach {bank inst} [find_banks] {
    set term [$inst findITerm A_CLK]
    buffer_clock_loads [$term getNet] [list $term] $macro_leaf_cell clk_sram_leaf$bank \
        clk_sram_bank$bank [beside_pin_edge $inst $term $keepout_pin_edge]
}
global_connect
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
