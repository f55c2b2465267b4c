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
set detour_repeater_cell sg13g2_buf_8
if {[tcl::mathop::+ {*}[dict values $before]] > 0} {
    repair_on_extracted_wires $eco_rounds $hold_margin [list -ext_model_file $extraction_rules] \
        $design_margins [list -droute_time_limit $eco_route_seconds]
    set changed 1
    write_stage 10_eco
    read_extracted 10_eco.after
}

# LATE CLOCK BRANCHES
# Clock pins later than the aim at the slow corner, with derates, get larger drivers on their paths in
# the pass below, whose hold repair follows. The aim leaves the specification's insertion delay limit
# 0.15 ns for the routes that the later passes change.
set late_clock_aim [expr {$clock_insertion_limit - 0.15}]

# LIMITS AT SIGN-OFF'S SPREAD, TEST CONTROLS AND CLOCK LEAVES
# The rounds above repair slew and load only where the nominal extraction breaks a limit. What the
# slow corner's extra capacitance still breaks is repaired here on the spread parasitics, with the
# test controls free, since repair skips nets that case analysis holds constant although sign-off
# holds them to the slew limit. Sign-off holds register clock pins to 150 ps at the typical corner,
# so each clock driver with a load over the slow corner's aim is sized up, a step a round, and hold
# is repaired after it. A port whose net reaches logic without its buffer gets one. In run 012 this
# pass strung chains of slew buffers on the narrow outline's reset net and broke recovery by up to
# 4.2 ns; the resets are now built as trees at the clock tree stage.
set leaf_slew_aim 0.2
set eco_hold_margin 0.015
set limits [count_violations]
set misses [expr {[dict get $limits slew] + [dict get $limits capacitance] + [dict get $limits fanout]}]
set slow_leaves [llength [slow_clock_drivers $leaf_slew_aim]]
set late [late_clock_pins $late_clock_aim]
puts "ECO: $misses slew, load and fanout misses, $slow_leaves slow clock drivers and [dict size $late] late clock pins at the spread"
if {$misses + $slow_leaves + [dict size $late] + [dict get $limits hold] + [llength [unbuffered_ports]] > 0} {
    global_route -start_incremental
    free_test_controls
    repair_design {*}$design_margins
    hold_test_controls
    set resized [size_up_clock_drivers $leaf_slew_aim 3]
    set late [late_clock_pins $late_clock_aim]
    set watch [dict keys [late_clock_pins [expr {$late_clock_aim - 0.3}]]]
    set sized_late [lsort -unique [size_late_clock_drivers $late $watch 2]]
    puts "ECO: [llength $sized_late] drivers on late clock paths sized up, [dict size [late_clock_pins $late_clock_aim]] pins still over $late_clock_aim ns"
    set locked_clock_cells [lock_clock_cells]
    # Hold is repaired here with a small margin: with the flow's margin, the first run of this pass
    # put 2,014 hold buffers on the full outline, and the router then left 187 violations; with none,
    # the narrow outline's A_DIN[8] of bank 11 read 5 ps here and -1.7 ps at sign-off (run 017).
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_timing -setup
    set ports [buffer_unbuffered_ports]
    puts "ECO: $resized clock drivers sized up, [llength [slow_clock_drivers $leaf_slew_aim]] still over $leaf_slew_aim ns, $ports ports buffered again"
    puts "ECO: cells at SRAM inputs joining their driver's fence: [join_sram_input_fences]"
    detailed_placement
    release_cells $locked_clock_cells
    global_route -end_incremental
    detailed_route -output_drc [report_file 10_eco.drc_spread.rpt] -droute_end_iter 64 \
        -droute_time_limit $eco_route_seconds
    set changed 1
    write_stage 10_eco
    read_extracted 10_eco.final
}

# DETOURED NETS AND HOLD AT THE END
# Pins still over the slew or capacitance limit get a repeater halfway along their routed path, or a
# larger driver on a held tree (repeat_detoured_nets). Each pass routes again, and hold into the
# SRAMs at the fast corner, which sign-off reads a few picoseconds below the flow, can end under the
# spread pass's margin: in the first run with the late clock sizing, bank 8's A_DIN[18] of the full
# outline read 4 ps here and -1.5 ps at sign-off. Ends under the margin are then repaired again, with
# the clock cells locked. Slew that the hold cells break goes to the next round's repeaters:
# repair_design in this place strung 22 more buffers on the chain from ring_rst_n and broke its setup
# by 0.28 ns.
for {set round 1} {$round <= 3} {incr round} {
    set mended 0
    if {[llength [limit_violators]]} {
        global_route -start_incremental
        puts "ECO: detoured nets mended in round $round: [repeat_detoured_nets $detour_repeater_cell]"
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc [report_file 10_eco.drc_detour$round.rpt] -droute_end_iter 64 \
            -droute_time_limit $eco_route_seconds
        write_stage 10_eco
        read_extracted 10_eco.detour$round
        incr mended
    }
    if {[worst_hold_slack] < $eco_hold_margin - 0.005} {
        global_route -start_incremental
        set locked_clock_cells [lock_clock_cells]
        repair_timing -hold -hold_margin $eco_hold_margin
        detailed_placement
        release_cells $locked_clock_cells
        global_route -end_incremental
        detailed_route -output_drc [report_file 10_eco.drc_hold$round.rpt] -droute_end_iter 64 \
            -droute_time_limit $eco_route_seconds
        write_stage 10_eco
        read_extracted 10_eco.hold$round
        incr mended
    }
    if {!$mended} break
    set changed 1
}

set after [count_violations]
set out [open [report_file 10_eco.timing] w]
dict for {check count} $after { puts $out "$check $count" }
puts $out "changed $changed"
close $out
report_timing_summary 10_eco.slack
report_hold_summary 10_eco.slack
puts "after the ECO: $after"
