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

# CLOCK GATES BY REGION
# Synthesis gives each enable one clock gate, wherever its registers lie. In run 012 the gates of
# the sequencer's entries fed registers along 2.8 mm of channel B, and the builder's tree behind such
# a gate was 7 levels deep, 1.6 ns; it balances every other branch to that, so the latest register
# came at 3.73 ns and the earliest at 2.98. The registers of a gate are therefore split into regions
# no wider or taller than gate_region, each region gets a copy of the gate with the same enable
# and test enable, and every gate stands at the middle of its registers.
proc split_by_span {loads axis span} {
    set keyed {}
    foreach term $loads {
        lassign [$term getAvgXY] found x y
        lappend keyed [list [expr {$axis eq "x" ? $x : $y}] $term]
    }
    set groups {}
    set group {}
    set start ""
    foreach pair [lsort -integer -index 0 $keyed] {
        lassign $pair place term
        if {$start ne "" && $place - $start > $span} {
            lappend groups $group
            set group {}
            set start ""
        }
        if {$start eq ""} { set start $place }
        lappend group $term
    }
    if {[llength $group]} { lappend groups $group }
    return $groups
}
proc middle_of {terms} {
    set sum_x 0
    set sum_y 0
    foreach term $terms {
        lassign [$term getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}
set gate_copies 0
set gate_master [$db findMaster $clock_gate_cell]
foreach inst [$top getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set loads [lmap term [$gated_net getITerms] { if {[$term isOutputSignal]} continue; set term }]
    if {![llength $loads]} continue
    set regions {}
    foreach column [split_by_span $loads x [dbu $gate_region]] {
        lappend regions {*}[split_by_span $column y [dbu $gate_region]]
    }
    set copy 0
    foreach region $regions {
        set gate $inst
        if {$copy} {
            set gate [odb::dbInst_create $top $gate_master [$inst getName]_region$copy]
            foreach pin {GATE SCE CLK} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set branch [odb::dbNet_create $top [$gated_net getName]_region$copy]
            $branch setSigType CLOCK
            [$gate findITerm GCLK] connect $branch
            foreach term $region {
                $term disconnect
                $term connect $branch
            }
            set group [$inst getGroup]
            if {$group ne "NULL"} { $group addInst $gate }
            incr gate_copies
        }
        lassign [middle_of $region] x y
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
        $gate setPlacementStatus PLACED
        incr copy
    }
}
global_connect
detailed_placement
puts "clock gate copies by region: $gate_copies"

# RESET AND TEST TREES
# The synchronized resets, the clock gates' test enables and scan_en, each as a tree of its own; the
# gate copies above are among the test enables' loads. Until release 1.3 scan_en kept the tree that
# repair built at scan stitching, of buf_1 and inv_1 cells, and its worst nets peaked at 0.34 of the
# supply beside switching neighbours. Rebuilt as a tree before the fences and bands, it had pushed
# the tie cells at the narrow outline's SRAM pins aside (172 SRAM inputs with their driver over
# 300 um away) and raised the first global route's overflow; its buffers now join their loads'
# fences and bands.
build_distribution_tree [net_after {u_clk_reset.stage2*} Q sg13g2_mux2_*] clk_reset
build_distribution_tree [net_after {u_ring_reset.stage2*} Q sg13g2_mux2_*] ring_reset
set index 0
foreach net [gate_enable_roots $clock_gate_cell] {
    build_distribution_tree $net gate_enable$index
    incr index
}
build_distribution_tree [[$top findBTerm scan_en] getNet] scan_enable
global_connect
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

# REPAIR OF SLEW AND LOAD
# With the test controls free, so that the nets of the trees above are held to the limits too.
free_test_controls
repair_design {*}$design_margins
hold_test_controls
detailed_placement
estimate_parasitics -placement

# CLOCK LEAVES
# Drivers of register clock pins are sized in both outlines against the builder's own slew aim,
# once the repair's legalization has moved the cells, and again after timing repair; the ECO stage
# sizes once more on extracted wires.
set resized [size_up_clock_drivers $clock_slew_aim 3]

# A clock gate comes in one size, so one whose output is slower than the aim gets a buffer beside
# it: in the first layout with gate copies, the sequencer's epoch gate drove 45 fF at a slew of
# 0.24 ns, which made its registers the latest of the block. Returns the number of buffers.
proc buffer_slow_gates {} {
    set count 0
    foreach inst [[block_object] getInsts] {
        if {[[$inst getMaster] getName] ne $::clock_gate_cell} continue
        set output [$inst findITerm GCLK]
        set gated_net [$output getNet]
        if {$gated_net eq "NULL"} continue
        if {[get_property [get_pins [$output getName]] slew_max] <= $::clock_slew_aim} continue
        set loads [lmap term [$gated_net getITerms] { if {[$term isOutputSignal]} continue; set term }]
        set buffer [buffer_clock_loads $gated_net $loads $::gate_buffer_cell [$inst getName]_slew_buffer \
            [$gated_net getName]_slew_buffer [$inst getLocation]]
        set group [$inst getGroup]
        if {$group ne "NULL"} { $group addInst $buffer }
        incr count
    }
    global_connect
    return $count
}
set slow_gates [buffer_slow_gates]
detailed_placement
estimate_parasitics -placement
report_clock_arrivals 8_cts.clock_sized

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
puts "cells at SRAM inputs joining their driver's fence: [join_sram_input_fences]"
detailed_placement
estimate_parasitics -placement
incr resized [size_up_clock_drivers $clock_slew_aim 2]
incr slow_gates [buffer_slow_gates]
detailed_placement
check_placement -verbose -report_file_name [report_file 8_cts.placement.rpt]
puts "clock drivers sized up: $resized, [llength [slow_clock_drivers $clock_slew_aim]] still over $clock_slew_aim ns, $slow_gates slow clock gates buffered"

set rules [assign_crosstalk_rules]
puts "crosstalk rules: [llength $rules] nets, [llength [crosstalk_rule_nets]] with a rule in all"

estimate_parasitics -placement
report_clock_arrivals 8_cts.clock
report_timing_summary 8_cts.timing
report_hold_summary 8_cts.timing
write_stage 8_cts
