source [file normalize [file dirname [info script]]/../flow/lib/common.tcl]
read_db $::env(ECO_START)
source $flow_root/flow/lib/backend.tcl
source $flow_root/tools/eco.tcl
read_corners {slow fast}
read_built_constraints
read_shift_mode
set_routing_layers -signal $routing_layers -clock $routing_layers
file mkdir $::env(FLOW_DIR)

# Every placed cell but those named is locked, so that legalizing moves only the named ones and the
# cells that have no place yet; returns the locked cells for release_cells.
proc lock_placed_cells {free} {
    set free_names [dict create {*}[concat {*}[lmap name $free { list $name 1 }]]]
    set locked {}
    foreach inst [[block_object] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free_names [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

# START
# Timing of the released database on the flow's extraction, so that the ECO can be held to it.
read_extracted eco.start
set start_hold [worst_hold_slack]
set start_violations [count_violations]
report_timing_summary eco.start.slack
report_hold_summary eco.start.slack
puts "released database: worst hold [format %.4f $start_hold] ns, $start_violations"

# NETS
# The crosstalk check of the released database lists the quiet nets (reset and test-control trees)
# whose peak glitch comes near the budget at any corner.
set quiet_nets {}
set channel [open $::env(ECO_NETS)]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign $line kind name driver master
    set net [[block_object] findNet $name]
    if {$net eq "NULL"} { set net [[block_object] findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "ECO net $name is not in the database" }
    lappend quiet_nets [list $net $driver $master $kind]
}
close $channel
puts "ECO nets: [llength $quiet_nets]"

# RULES
# Double width and spacing: the wider wire halves the resistance between the driver and the far
# receivers, which is what holds them, and the spacing cuts the coupling. A net whose driver stays
# at drive 1 or 2 gets double spacing alone, since the wider wire's load is more than such a driver
# may carry (in a first run, 302 fF on an inv_2 whose limit is 300 fF).
create_ndr -name crosstalk_wide -width *2 -spacing *2
create_ndr -name crosstalk_spaced -spacing *2

remove_fillers
global_route -start_incremental

# DRIVERS
# A test-control net driven by a buffer or inverter of drive 1 to 4 gets the drive-8 cell of the same
# function, whose output resistance holds the net against a switching neighbour, or drive 4 where
# the larger cell finds no room within a few rows. Every other cell stays where it is.
set stronger {
    sg13g2_buf_1 {sg13g2_buf_8 sg13g2_buf_4} sg13g2_buf_2 {sg13g2_buf_8 sg13g2_buf_4}
    sg13g2_buf_4 {sg13g2_buf_8} sg13g2_inv_1 {sg13g2_inv_8 sg13g2_inv_4}
    sg13g2_inv_2 {sg13g2_inv_8 sg13g2_inv_4} sg13g2_inv_4 {sg13g2_inv_8}
}
set largest_move 15.0
set sizing {}
foreach item $quiet_nets {
    lassign $item net driver master kind
    if {$kind ne "test"} continue
    set inst_name [join [lrange [split $driver /] 0 end-1] /]
    set inst [[block_object] findInst $inst_name]
    if {$inst eq "NULL"} { set inst [[block_object] findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL" || ![dict exists $stronger $master]} continue
    if {[[$inst getMaster] getName] ne $master} continue
    dict set sizing [$inst getName] [list $inst $master [$inst getLocation] [dict get $stronger $master]]
}
set locked [lock_placed_cells [dict keys $sizing]]
set resized {}
while {[dict size $sizing]} {
    dict for {name item} $sizing {
        lassign $item inst master origin choices
        $inst setLocation {*}$origin
        replace_cell $inst [lindex $choices 0]
    }
    detailed_placement
    set left {}
    dict for {name item} $sizing {
        lassign $item inst master origin choices
        lassign [$inst getLocation] x y
        set move [microns [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]]
        if {$move <= $largest_move} {
            lappend resized [list $name $master [lindex $choices 0]]
        } elseif {[llength $choices] > 1} {
            dict set left $name [list $inst $master $origin [lrange $choices 1 end]]
        } else {
            $inst setLocation {*}$origin
            replace_cell $inst $master
            puts "ECO: $name keeps $master, since no larger cell fits within $largest_move um"
        }
    }
    set sizing $left
}
detailed_placement
release_cells $locked
set resized_names [lmap item $resized { lindex $item 0 }]
puts "ECO drivers sized up: [llength $resized]"

# REROUTE
# The chosen nets, and the nets of the sized-up drivers' inputs, lose their wires and are routed
# again under their rules.
proc net_rule {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [regexp {_(1|2)$} [[[$term getInst] getMaster] getName]]} {
            return crosstalk_spaced
        }
    }
    return crosstalk_wide
}
set rerouted {}
set rules {}
foreach item $quiet_nets {
    set net [lindex $item 0]
    dict set rules [$net getName] [net_rule $net]
    assign_ndr -ndr [dict get $rules [$net getName]] -net [$net getName]
    lappend rerouted $net
}
foreach name $resized_names {
    foreach term [[[block_object] findInst $name] getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
            lappend rerouted [$term getNet]
        }
    }
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set eco_route_seconds 1800
detailed_route -output_drc [report_file eco.drc.rpt] -droute_end_iter 64 -droute_time_limit $eco_route_seconds
puts "ECO rerouted [llength $rerouted] nets: [detailed_route_num_drvs] violations"

# SLEW ON LONG NETS
# The router gives up the rule of a net where the rule would overflow a gcell, and routes it like any
# other, so a long tree net can come out longer than before. In a first run the test-enable tree's
# root net of bdu read 2.63 ns of slew at a band buffer at sign-off against a limit of 2.51 ns, while
# the flow's timer read it under the limit. A rerouted net with a receiver over 2.2 ns at the slow
# corner gets a repeater of drive 16 halfway along its routed path to its farthest receiver, for the
# receivers nearer to the repeater than to the driver, and both halves are routed again under the
# rule.
read_extracted eco.rerouted
set slew_aim 2.2
set repeaters {}
foreach net $rerouted {
    set driver_term ""
    set slowest ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver_term $term; continue }
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $slew_aim && ($slowest eq "" || $slew > $slowest_slew)} { set slowest $term; set slowest_slew $slew }
    }
    if {$slowest eq "" || $driver_term eq ""} continue
    lassign [$driver_term getAvgXY] found driver_x driver_y
    set farthest ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [$term getAvgXY] found x y
        set way [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$farthest eq "" || $way > $farthest_way} { set farthest $term; set farthest_way $way }
    }
    set middle [routed_midpoint $net $driver_term $farthest]
    if {$middle eq ""} { error "ECO net [$net getName] has no routed path to [$farthest getName]" }
    lassign $middle middle_x middle_y length
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [$term getAvgXY] found x y
        if {abs($x - $middle_x) + abs($y - $middle_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
            lappend loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        }
    }
    # The trees are held against repair: the hold is lifted for the edit and laid on the repeater.
    set held [$net isDoNotTouch]
    set held_cells [lmap term [$net getITerms] { expr {[[$term getInst] isDoNotTouch] ? [$term getInst] : [continue]} }]
    $net setDoNotTouch 0
    foreach inst $held_cells { $inst setDoNotTouch 0 }
    set repeater [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
        -location [list [microns $middle_x] [microns $middle_y]] -buffer_name crosstalk_repeater \
        -net_name crosstalk_net]
    set repeater [[block_object] findInst [get_full_name $repeater]]
    foreach inst $held_cells { $inst setDoNotTouch 1 }
    set far_net ""
    foreach term [$repeater getITerms] { if {[$term isOutputSignal]} { set far_net [$term getNet] } }
    if {$held} {
        $net setDoNotTouch 1
        $repeater setDoNotTouch 1
        $far_net setDoNotTouch 1
    }
    dict set rules [$far_net getName] crosstalk_wide
    assign_ndr -ndr crosstalk_wide -net [$far_net getName]
    lappend repeaters [list $repeater $net $far_net]
    puts "ECO: repeater [$repeater getName] on [$net getName] for [llength $loads] receivers,\
        [format %.2f $slowest_slew] ns at [$slowest getName], [format %.0f [microns $length]] um of routed path"
}
if {[llength $repeaters]} {
    global_route -start_incremental
    set locked [lock_placed_cells [lmap item $repeaters { [lindex $item 0] getName }]]
    detailed_placement
    release_cells $locked
    foreach item $repeaters {
        foreach net [lrange $item 1 2] {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [report_file eco.drc_repeaters.rpt] -droute_end_iter 64 \
        -droute_time_limit $eco_route_seconds
    read_extracted eco.repeated
}

# HOLD
# The wider reset nets are quicker, and the router moves neighbours of the rerouted nets, the SRAM
# clock branch among them. Sign-off reads hold below the flow's timer, by an amount that differs
# from end to end: on the released bdu, 33 ps against 50 ps at the worst ends, and in a first trial
# of this ECO an SRAM input that the flow read at 47 ps or more read 27 ps at sign-off. Ends under
# the released worst slack plus the flow's lead over sign-off's recorded hold on the released
# database are repaired to it, with every placed cell locked, so that only new cells are legalized,
# and no other end is padded.
set channel [open $::env(ECO_RELEASED_HOLD)]
set released_hold [string trim [read $channel]]
close $channel
set hold_aim [expr {2 * $start_hold - $released_hold}]
puts "hold aim [format %.4f $hold_aim] ns: flow [format %.4f $start_hold] ns and sign-off $released_hold ns on the released database"
set hold [worst_hold_slack]
puts "after rerouting: worst hold [format %.4f $hold] ns against [format %.4f $start_hold] ns released"
global_route -start_incremental
set locked [lock_placed_cells {}]
# The new cells find room only where the fill was, which can be some way from their loads, so
# delay cells and the weakest buffer are kept out: in a first run, buf_1 cells that the repair put
# before bank 5's SRAM inputs in bdu_narrow gave up to 0.71 ns of slew there, against the SRAM's
# 0.6 ns.
set weak_cells [get_lib_cells {sg13g2_dlygate* sg13g2_buf_1}]
set_dont_use $weak_cells
repair_hold_misses $hold_aim
unset_dont_use $weak_cells
detailed_placement
release_cells $locked
global_route -end_incremental
detailed_route -output_drc [report_file eco.drc_hold.rpt] -droute_end_iter 64 \
    -droute_time_limit $eco_route_seconds
read_extracted eco.hold
set end_violations [count_violations]
report_timing_summary eco.slack
report_hold_summary eco.slack
puts "after the ECO: worst hold [format %.4f [worst_hold_slack]] ns, $end_violations"

# ANTENNAS, FILL AND CHECKS
set antennas [check_antennas -report_file [report_file eco.antenna_before.rpt]]
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    detailed_route -output_drc [report_file eco.drc_antenna.rpt]
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name [report_file eco.placement.rpt]
detailed_route -check_only -output_drc [report_file eco.drc_final.rpt]
set violations [detailed_route_num_drvs]
if {$violations > 0} { set violations [mend_route_markers] }
set antennas [check_antennas -report_file [report_file eco.antenna.rpt]]
set wiring [count_wiring_faults]
require_supplies
require_legal_macros

set out [open [report_file eco.checks] w]
puts $out "router_violations $violations"
puts $out "antenna_violations $antennas"
puts $out "wiring_faults $wiring"
close $out
set out [open [report_file eco.changes] w]
foreach item $resized { puts $out "resized $item" }
dict for {name rule} $rules { puts $out "rule $rule $name" }
foreach item $repeaters { puts $out "repeater [[lindex $item 0] getName] [[lindex $item 1] getName]" }
close $out
puts "ECO finish: $violations router violations, $antennas antenna violations, $wiring wiring faults"

# OUTPUTS
write_stage eco
set final [report_file final]
file mkdir $final
write_db $final/$design_top.odb
write_def $final/$design_top.def
write_verilog $final/$design_top.v
foreach chain {0 1 2 3 4 5 6 7} {
    odb::dbBTerm_destroy [[block_object] findBTerm "scan_out\[$chain\]"]
}
write_verilog $final/$design_top.functional.v

# OVERFLOW
# The final placement routed globally afresh, as the routing stage measures it before detailed
# routing, with its adjustments and at the layers' full capacity. Nothing is written after this.
foreach net [[block_object] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer 0 }
set full_congestion [report_file eco.full_congestion.rpt]
file delete -force $full_congestion
global_route -allow_congestion -congestion_report_file $full_congestion
lassign [global_route_overflow $full_congestion] full_overflow full_edges
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set congestion [report_file eco.congestion.rpt]
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion
lassign [global_route_overflow $congestion] overflow edges
set out [open [report_file eco.global.timing] w]
puts $out "overflow $overflow"
puts $out "overflow_edges $edges"
puts $out "full_capacity_overflow $full_overflow"
puts $out "full_capacity_overflow_edges $full_edges"
close $out
puts "ECO global route overflow $overflow on $edges gcell edges, $full_overflow on $full_edges at full capacity"
