source [file dirname [info script]]/common.tcl
read_stage 9_route
source [file dirname [info script]]/backend.tcl
read_corners {slow fast}
read_built_constraints
read_shift_mode

# The routed database is written as it was read, and again only if a repair changes it, since
# extraction drops the router's patches.
write_stage 10_eco
set changed 0

# CHECK ON EXTRACTED WIRES
read_extracted 10_eco.before
set before [count_violations]
set out [open [report_file 10_eco.before] w]
dict for {check count} $before { puts $out "$check $count" }
close $out
puts "before the ECO: $before"

# REPAIR
# Rounds of repair on extracted wires, each routed again and undone if it loses. Hold keeps the
# flow's margin. The rounds' routing shares a time limit, so that a round that cannot close is
# given up rather than left running.
set eco_rounds 3
set eco_route_seconds 1200
if {[tcl::mathop::+ {*}[dict values $before]] > 0} {
    repair_on_extracted_wires $eco_rounds $hold_margin [list -ext_model_file $extraction_rules] \
        $design_margins [list -droute_time_limit $eco_route_seconds]
    set changed 1
    write_stage 10_eco
    read_extracted 10_eco.after
}

# SPREAD REPAIRS
# The two passes below repair on the spread parasitics after the rounds. In the narrow outline they
# strung chains of slew buffers on the reset tree: setup fell from 0.706 ns after the rounds to
# -0.917 ns at 78 ends with the first pass, and to -3.7 ns with both, and timing repair after them
# made it worse (-4.2 ns; run 012). The narrow outline therefore keeps the routed repair rounds
# alone, and its remaining slew and load misses stand in the pending list.
set spread_repairs [expr {$block ne "bdu_narrow"}]

# LIMITS AT SIGN-OFF'S SPREAD
# The rounds above repair slew and load only where the nominal extraction breaks a limit. What the
# slow corner's extra capacitance still breaks is repaired on the spread parasitics, and routed
# incrementally.
set limits [count_violations]
if {$spread_repairs && [dict get $limits slew] + [dict get $limits capacitance] + [dict get $limits fanout] > 0} {
    global_route -start_incremental
    repair_design {*}$design_margins
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [report_file 10_eco.drc.rpt] -droute_end_iter 64 \
        -droute_time_limit $eco_route_seconds
    set changed 1
    write_stage 10_eco
    read_extracted 10_eco.limits
}

# CONSTANT NETS, CLOCK LEAVES AND PORTS
# Repair skips nets that case analysis holds constant in both modes, but sign-off still holds them
# to the slew limit: test_mode's net to the clock gates' test enables kept a one-size inverter
# driving gates across the die, at 4.48 ns at the slow corner (run 012). Sign-off holds register
# clock pins to 150 ps at the typical corner; 53 pins in channel B reached 235 ps there (0.39 ns at
# the slow corner), so each clock driver with a load over the slow corner's aim is sized up, a step
# a round. A port whose net reaches logic without its buffer, which a repair can leave, gets one.
set leaf_slew_aim 0.2
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
proc next_clock_size {master} {
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]} { return "" }
    set bigger ${family}_[expr {$size * 2}]
    if {$bigger ni $::clock_sizes} { return "" }
    return $bigger
}
proc slow_clock_drivers {aim} {
    set drivers {}
    foreach inst [[block_object] getInsts] {
        if {[next_clock_size [[$inst getMaster] getName]] eq ""} continue
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set pin [get_pins [$load getName]]
                if {[get_property $pin slew_max] > $aim} { lappend drivers $inst; break }
            }
        }
    }
    return [lsort -unique $drivers]
}

if {$spread_repairs} {
    read_extracted 10_eco.leaves
    global_route -start_incremental
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode func
    repair_design {*}$design_margins
    set resized 0
    for {set round 0} {$round < 3} {incr round} {
        set drivers [slow_clock_drivers $leaf_slew_aim]
        if {![llength $drivers]} break
        foreach inst $drivers {
            replace_cell [$inst getName] [next_clock_size [[$inst getMaster] getName]]
            incr resized
        }
    }
    set ports [buffer_unbuffered_ports]
    puts "ECO: $resized clock drivers sized up, [llength [slow_clock_drivers $leaf_slew_aim]] still over $leaf_slew_aim ns, $ports ports buffered again"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [report_file 10_eco.drc_leaves.rpt] -droute_end_iter 64 \
        -droute_time_limit $eco_route_seconds
    set changed 1
    write_stage 10_eco
    # The case analysis of the two modes' constraints, as read at the start of the stage.
    set_mode shift
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    set_mode func
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    read_extracted 10_eco.final
}

# PORT BUFFERS
# Where the passes above did not run, a port that the repairs left without its buffer gets it here.
if {[llength [unbuffered_ports]]} {
    global_route -start_incremental
    puts "ECO: [buffer_unbuffered_ports] ports buffered again"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [report_file 10_eco.drc_ports.rpt] -droute_end_iter 64 \
        -droute_time_limit $eco_route_seconds
    set changed 1
    write_stage 10_eco
    read_extracted 10_eco.ports
}

set after [count_violations]
set out [open [report_file 10_eco.timing] w]
dict for {check count} $after { puts $out "$check $count" }
puts $out "changed $changed"
close $out
report_timing_summary 10_eco.slack
report_hold_summary 10_eco.slack
puts "after the ECO: $after"
