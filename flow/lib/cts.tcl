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
set gate_buffer_master [$db findMaster $gate_buffer_cell]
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
    set branch [odb::dbNet_create $top [$gated_net getName]_gate_buffer]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $top $gate_buffer_master [$inst getName]_gate_buffer]
    foreach term $loads {
        $term disconnect
        $term connect $branch
    }
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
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
set leaf_master [$db findMaster $macro_leaf_cell]
foreach {bank inst} [find_banks] {
    set term [$inst findITerm A_CLK]
    set pin [$term getBBox]
    set macro [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
        set y [expr {[$macro yMin] - [dbu [expr {$keepout_pin_edge + 4.0}]]}]
    } else {
        set y [expr {[$macro yMax] + [dbu [expr {$keepout_pin_edge + 0.5}]]}]
    }
    set branch_net [$term getNet]
    set leaf_net [odb::dbNet_create $top clk_sram_bank$bank]
    $leaf_net setSigType CLOCK
    set leaf [odb::dbInst_create $top $leaf_master clk_sram_leaf$bank]
    $term disconnect
    $term connect $leaf_net
    [$leaf findITerm A] connect $branch_net
    [$leaf findITerm X] connect $leaf_net
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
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
