source [file dirname [info script]]/common.tcl
read_stage 9_route
source [file dirname [info script]]/backend.tcl
read_corners {slow fast}
read_built_constraints
read_shift_mode

# ECO STAGE
# The shared steps of the ECO on the routed database, as procedures; each block's eco.tcl calls them
# with its settings, in its order. The routed database is written as it was read, and again only if
# a step changes it, since extraction drops the router's patches.
write_stage 10_eco
set changed 0

proc routed_again {name} {
    set ::changed 1
    write_stage 10_eco
    read_extracted $name
}

# CHECK ON EXTRACTED WIRES
proc eco_check {} {
    read_extracted 10_eco.before
    set before [count_violations]
    set out [open [report_file 10_eco.before] w]
    dict for {check count} $before { puts $out "$check $count" }
    close $out
    puts "before the ECO: $before"
    return $before
}

# NEW CELLS AND THE FENCES
# The legalizer keeps every cell that is not a fence's member out of the fence. Cells that an ECO
# step adds or sizes (hold cells, repeaters, repair buffers) stand where the step put them, often
# beside their loads inside a fence, and were legalized out of it, far from their loads. Each placed
# cell that belongs to no fence and stands inside one therefore joins it before legalization, so
# that it stays near where it was put; a cell placed legally before the step stands outside every
# fence, so only new and moved cells join. On the first layouts of release 1.5 this kept 5 of the
# narrow outline's 8 repeaters of the first end round in place; the 3 others, and 44 hold cells of
# the full outline's spread pass, still moved over 12 rows, for a cause not yet found (the
# legalizer's warning in the ECO log names the farthest).
proc join_fences_in_place {} {
    set fences {}
    foreach group [[block_object] getGroups] {
        if {[$group getRegion] ne "NULL"} { lappend fences $group }
    }
    set joined 0
    foreach inst [[block_object] getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach group $fences {
            if {[inside_fence $group $x $y]} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}

proc place_eco_cells {} {
    puts "ECO: [join_fences_in_place] cells join the fence that they stand in"
    detailed_placement
}

# CHANGED NETS
# The signal nets on an instance's pins.
proc signal_nets_of {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} { lappend nets [$term getNet] }
    }
    return $nets
}

# The wires of the nets that a step changed are taken off, and the incremental session that the step
# opened routes them again, globally and in detail; the stage's database and parasitics follow.
proc route_changed_nets {nets label route_seconds} {
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    route_globally eco_$label -end_incremental
    detailed_route -output_drc [report_file 10_eco.drc_$label.rpt] -droute_end_iter 64 -droute_time_limit $route_seconds
    routed_again 10_eco.$label
}

# CROSSTALK NETS LEFT OVER
# The crosstalk check of the routed database lists the reset and test-control nets whose peak glitch
# passes 0.8 of the budget at any corner (make, from 9_route). Each such net's driver, a buffer or
# inverter under drive 8, takes the drive-8 cell of its function, or drive 4 where the larger cell
# finds no room within a few um; the net takes double width and spacing, or double spacing behind a
# driver of drive 1 or 2, and is routed again with the sized drivers' input nets. Every other placed
# cell is locked while the new sizes are legalized.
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

proc read_crosstalk_nets {path} {
    set nets {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        lassign $line kind name driver master
        set net [[block_object] findNet $name]
        if {$net eq "NULL"} { error "crosstalk net $name is not in the database" }
        lappend nets [list $net $driver $master $kind]
    }
    close $channel
    return $nets
}

# The designed trees' buffers are held against the repairs (dont_touch); a size chosen here is
# their own, so the hold is lifted for the swap alone.
proc swap_held_master {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$::db findMaster $master]
    if {$held} { $inst setDoNotTouch 1 }
}

proc eco_crosstalk_nets {path largest_move route_seconds} {
    set nets [read_crosstalk_nets $path]
    puts "ECO: [llength $nets] crosstalk nets left over"
    mend_quiet_nets $nets $largest_move $route_seconds crosstalk
}

proc mend_quiet_nets {nets largest_move route_seconds label} {
    set stronger {
        sg13g2_buf_1 {sg13g2_buf_8 sg13g2_buf_4} sg13g2_buf_2 {sg13g2_buf_8 sg13g2_buf_4}
        sg13g2_buf_4 {sg13g2_buf_8} sg13g2_inv_1 {sg13g2_inv_8 sg13g2_inv_4}
        sg13g2_inv_2 {sg13g2_inv_8 sg13g2_inv_4} sg13g2_inv_4 {sg13g2_inv_8}
    }
    set out [open [report_file 10_eco.$label] w]
    if {![llength $nets]} {
        close $out
        return
    }
    global_route -start_incremental
    set sizing {}
    foreach item $nets {
        lassign $item net driver master kind
        set inst [[block_object] findInst [join [lrange [split $driver /] 0 end-1] /]]
        if {$inst eq "NULL" || ![dict exists $stronger $master] || [[$inst getMaster] getName] ne $master} continue
        dict set sizing [$inst getName] [list $inst $master [$inst getLocation] [dict get $stronger $master]]
    }
    set locked [lock_placed_cells [dict keys $sizing]]
    set resized {}
    while {[dict size $sizing]} {
        dict for {name item} $sizing {
            lassign $item inst master origin choices
            $inst setLocation {*}$origin
            swap_held_master $inst [lindex $choices 0]
        }
        place_eco_cells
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
                swap_held_master $inst $master
                puts "ECO: $name keeps $master, since no larger cell fits within $largest_move um"
            }
        }
        set sizing $left
    }
    place_eco_cells
    release_cells $locked
    set rerouted {}
    foreach item $nets {
        set net [lindex $item 0]
        set driver [net_driver $net]
        set rule crosstalk_wide
        if {$driver ne "" && [regexp {_(1|2)$} [[[$driver getInst] getMaster] getName]]} { set rule crosstalk_spaced }
        $net setNonDefaultRule [crosstalk_rule $rule]
        lappend rerouted $net
        puts $out "rule $rule [$net getName]"
    }
    foreach item $resized {
        puts $out "resized $item"
        lappend rerouted {*}[signal_nets_of [[block_object] findInst [lindex $item 0]]]
    }
    close $out
    puts "ECO: [llength $resized] drivers sized up, [llength [lsort -unique $rerouted]] nets routed again"
    route_changed_nets $rerouted $label $route_seconds
}

# WEAK DRIVERS ON QUIET NETS AT THE END
# The crosstalk check of the routed database sees the nets as routing left them, and the later steps
# route others beside them: in the first layout of release 1.6 a reset net of 19 um between two
# repair buffers, driven by a buf_2 and never near the budget at routing, peaked at 0.216 of the
# supply after the ECO. So at the end every reset and test-control net that a buffer or inverter of
# drive 1 or 2 drives is mended as above. The reset nets are those back from every register's reset
# pin through buffers and inverters, and the test-control nets those forward of the clock gates'
# test-enable roots and of scan_en and test_mode through buffers and inverters.
proc weak_quiet_nets {} {
    set top [block_object]
    set roots {}
    set reset_nets {}
    foreach inst [$top getInsts] {
        set term [$inst findITerm RESET_B]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend reset_nets [$term getNet] }
    }
    set seen [dict create]
    while {[llength $reset_nets]} {
        set net [lindex $reset_nets 0]
        set reset_nets [lrange $reset_nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend roots [list $net reset]
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {([is_plain_buffer $inst] || [is_plain_inverter $inst]) && [[$inst findITerm A] getNet] ne "NULL"} {
            lappend reset_nets [[$inst findITerm A] getNet]
        }
    }
    foreach net [gate_enable_roots $::clock_gate_cell] { lappend roots [list $net test] }
    foreach port {scan_en test_mode} { lappend roots [list [[$top findBTerm $port] getNet] test] }
    set seen [dict create]
    set weak {}
    while {[llength $roots]} {
        lassign [lindex $roots 0] net kind
        set roots [lrange $roots 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver ne ""} {
            set master [[[$driver getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_(1|2)$} $master]} {
                lappend weak [list $net "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $master $kind]
            }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {!([is_plain_buffer $inst] || [is_plain_inverter $inst])} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend roots [list [$out getNet] $kind] }
            }
        }
    }
    return $weak
}

proc eco_weak_quiet_nets {largest_move route_seconds} {
    set nets [weak_quiet_nets]
    puts "ECO: [llength $nets] reset and test-control nets with a driver of drive 1 or 2 at the end"
    mend_quiet_nets $nets $largest_move $route_seconds quiet
}

# CLOCK PINS FAR FROM THEIR LEAF
# The tree builder clusters clock pins by distance alone, and in the first layout of release 1.6 a
# leaf buffer in channel B also clocked a bank interface register across strip M, over 2.1 mm of
# wire: 435 ps of slew at the typical corner against sign-off's 150 ps, with the leaf already at the
# largest size, which the spread pass's sizing cannot help. A register clock pin over the aim at the
# slow corner whose leaf driver has no larger size is moved to the nearest leaf of the same source
# (the same clock gate or port, through buffers and inverters of the same parity) that drives fewer
# than the fanout limit; both leaves are routed again. A leaf is a clock net that drives no buffer
# or inverter.
proc clock_source_of {net} {
    set parity 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} { break }
        set inst [$driver getInst]
        if {[is_plain_inverter $inst]} {
            set parity [expr {1 - $parity}]
        } elseif {![is_plain_buffer $inst]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list [$net getName] $parity]
}

proc eco_clock_far_sinks {aim route_seconds} {
    set leaves {}
    foreach net [[block_object] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![is_plain_buffer [$driver getInst]] && ![is_plain_inverter [$driver getInst]]} continue
        set loads [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
        set leaf 1
        foreach term $loads {
            if {[is_plain_buffer [$term getInst]] || [is_plain_inverter [$term getInst]]} { set leaf 0 }
        }
        if {$leaf} { lappend leaves [list $net $driver [clock_source_of $net] [llength $loads] $loads] }
    }
    set register_pins [dict create]
    foreach pin [all_registers -clock_pins] { dict set register_pins [get_full_name $pin] 1 }
    set moves {}
    foreach leaf $leaves {
        lassign $leaf net driver source count loads
        if {[next_clock_size [[[$driver getInst] getMaster] getName]] ne ""} continue
        foreach term $loads {
            set pin [get_pins [$term getName]]
            if {![dict exists $register_pins [get_full_name $pin]]} continue
            if {[get_property $pin slew_max] <= $aim} continue
            lappend moves [list $term $net $source]
        }
    }
    puts "ECO: [llength $moves] clock pins over $aim ns behind a leaf of the largest size"
    if {![llength $moves]} return
    global_route -start_incremental
    set changed {}
    foreach move $moves {
        lassign $move term from source
        lassign [$term getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf net driver leaf_source count
            if {$net eq $from || $leaf_source ne $source || [llength [lmap t [$net getITerms] { if {[$t isOutputSignal]} continue; set t }]] >= $::tree_fanout} continue
            lassign [$driver getAvgXY] found dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "ECO: no leaf of the same source takes [$term getName]"
            continue
        }
        $term disconnect
        $term connect $best
        puts "ECO: [$term getName] from [$from getName] to [$best getName], [format %.1f [microns $best_distance]] um from its driver"
        lappend changed $from $best
    }
    if {![llength $changed]} {
        route_globally eco_clock_sinks -end_incremental
        return
    }
    route_changed_nets $changed clock_sinks $route_seconds
}

# REPAIR ROUNDS
# Rounds of repair on extracted wires, each routed again and undone if it loses. Hold keeps the
# flow's margin. The rounds' routing shares a time limit, so that a round that cannot close is
# given up rather than left running.
proc eco_repair_rounds {before rounds route_seconds} {
    if {[tcl::mathop::+ {*}[dict values $before]] == 0} return
    repair_on_extracted_wires $rounds $::hold_margin [list -ext_model_file $::extraction_rules] \
        $::design_margins [list -droute_time_limit $route_seconds]
    routed_again 10_eco.after
}

# LIMITS AT SIGN-OFF'S SPREAD, TEST CONTROLS AND CLOCK LEAVES
# The rounds above repair slew and load only where the nominal extraction breaks a limit. What the
# slow corner's extra capacitance still breaks is repaired here on the spread parasitics, with the
# test controls free, since repair skips nets that case analysis holds constant although sign-off
# holds them to the slew limit; the trees are held, so repair adds no cell on a reset or
# test-control net. Sign-off holds register clock pins to 150 ps at the typical corner, so each clock
# driver with a load over the slow corner's aim is sized up, a step a round, and hold is repaired
# after it. Clock pins later than the late aim get larger drivers on their paths. A port whose net
# reaches logic without its buffer gets one. In run 012 this pass strung chains of slew buffers on
# the narrow outline's reset net and broke recovery by up to 4.2 ns; the resets are now trees.
proc eco_spread_pass {leaf_slew_aim late_clock_aim hold_margin route_seconds} {
    set limits [count_violations]
    set misses [expr {[dict get $limits slew] + [dict get $limits capacitance] + [dict get $limits fanout]}]
    set slow_leaves [llength [slow_clock_drivers $leaf_slew_aim]]
    set late [late_clock_pins $late_clock_aim]
    puts "ECO: $misses slew, load and fanout misses, $slow_leaves slow clock drivers and [dict size $late] late clock pins at the spread"
    if {$misses + $slow_leaves + [dict size $late] + [dict get $limits hold] + [llength [unbuffered_ports]] == 0} return
    global_route -start_incremental
    free_test_controls
    repair_design {*}$::design_margins
    hold_test_controls
    set resized [size_up_clock_drivers $leaf_slew_aim 3]
    set late [late_clock_pins $late_clock_aim]
    set watch [dict keys [late_clock_pins [expr {$late_clock_aim - 0.3}]]]
    set sized_late [lsort -unique [size_late_clock_drivers $late $watch 2]]
    puts "ECO: [llength $sized_late] drivers on late clock paths sized up, [dict size [late_clock_pins $late_clock_aim]] pins still over $late_clock_aim ns"
    set locked_clock_cells [lock_clock_cells]
    repair_timing -hold -hold_margin $hold_margin
    repair_timing -setup
    set ports [buffer_unbuffered_ports]
    puts "ECO: $resized clock drivers sized up, [llength [slow_clock_drivers $leaf_slew_aim]] still over $leaf_slew_aim ns, $ports ports buffered again"
    puts "ECO: cells at SRAM inputs joining their driver's fence: [join_sram_input_fences]"
    place_eco_cells
    release_cells $locked_clock_cells
    route_globally eco_spread -end_incremental
    detailed_route -output_drc [report_file 10_eco.drc_spread.rpt] -droute_end_iter 64 -droute_time_limit $route_seconds
    routed_again 10_eco.final
}

# DETOURED NETS AND HOLD AT THE END
# Pins still over the slew or capacitance limit get a repeater halfway along their routed path, or a
# larger driver on a held tree (repeat_detoured_nets). Each pass routes again, and ends that the
# routing leaves under the hold margin are repaired again, with the clock cells locked. Slew that the
# hold cells break goes to the next round's repeaters: repair_design in this place strung 22 more
# buffers on the chain from ring_rst_n and broke its setup by 0.28 ns.
proc eco_end_rounds {rounds repeater_cell hold_margin route_seconds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set mended 0
        if {[llength [limit_violators]]} {
            global_route -start_incremental
            puts "ECO: detoured nets mended in round $round: [repeat_detoured_nets $repeater_cell]"
            place_eco_cells
            route_globally eco_detour$round -end_incremental
            detailed_route -output_drc [report_file 10_eco.drc_detour$round.rpt] -droute_end_iter 64 \
                -droute_time_limit $route_seconds
            routed_again 10_eco.detour$round
            incr mended
        }
        if {[worst_hold_slack] < $hold_margin - 0.005} {
            global_route -start_incremental
            set locked_clock_cells [lock_clock_cells]
            repair_timing -hold -hold_margin $hold_margin
            place_eco_cells
            release_cells $locked_clock_cells
            route_globally eco_hold$round -end_incremental
            detailed_route -output_drc [report_file 10_eco.drc_hold$round.rpt] -droute_end_iter 64 \
                -droute_time_limit $route_seconds
            routed_again 10_eco.hold$round
            incr mended
        }
        if {!$mended} break
    }
}

# SLOW STAGES ON FAILING PATHS
# Setup repair prices most wires quickly, with their couplings grounded, and can read a failing path
# as nearly met: on the first layout of release 1.5's narrow outline it read -0.06 ns where the
# extracted wires gave -0.53 ns, and stopped. On the extracted wires, each cell whose stage takes
# more than the limit on the worst setup paths is sized one drive up; every other
# placed cell is locked while the new sizes are legalized, and the changed nets are routed again.
proc next_drive {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> base drive]} { return "" }
    foreach larger {2 4 8 16} {
        if {$larger > $drive && [$::db findMaster ${base}_$larger] ne "NULL"} { return ${base}_$larger }
    }
    return ""
}

proc eco_size_slow_stages {delay_limit paths route_seconds} {
    with_output_to_variable text { report_checks -path_delay max -group_path_count $paths -slack_max 0 }
    set sizing [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*([\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)/(\S+)\s+\((sg13g2_\S+)\)} $line -> delay pin_inst pin master]} continue
        if {$delay <= $delay_limit} continue
        set term [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $pin_inst/$pin]]]
        if {$term eq "" || $term eq "NULL" || ![$term isOutputSignal]} continue
        set inst [$term getInst]
        set larger [next_drive [[$inst getMaster] getName]]
        if {$larger eq "" || [dict exists $sizing [$inst getName]]} continue
        dict set sizing [$inst getName] [list $inst [[$inst getMaster] getName] $larger $delay]
    }
    puts "ECO: [dict size $sizing] stages over $delay_limit ns on failing setup paths"
    if {![dict size $sizing]} { return 0 }
    global_route -start_incremental
    set locked [lock_placed_cells [dict keys $sizing]]
    set nets {}
    dict for {name item} $sizing {
        lassign $item inst master larger delay
        swap_held_master $inst $larger
        puts "ECO: $name from $master to $larger ([format %.2f $delay] ns)"
        lappend nets {*}[signal_nets_of $inst]
    }
    place_eco_cells
    release_cells $locked
    route_changed_nets $nets sizing $route_seconds
    return [dict size $sizing]
}

# HOLD MISSES AT THE END
# Ends under the aim at either corner get hold cells, and no other end is padded, with every placed
# cell locked so that only the new cells are legalized. Delay cells and the weakest buffer are kept
# out: where the new cells find room only some way from their loads, buf_1 cells before bank 5's
# SRAM inputs of the narrow outline gave up to 0.71 ns of slew, against the SRAM's 0.6 ns (run 026).
proc eco_hold_misses {aim route_seconds} {
    set worst [worst_hold_slack]
    puts "ECO: worst hold [format %.4f $worst] ns against an aim of $aim ns"
    if {$worst >= $aim} return
    global_route -start_incremental
    set locked [lock_placed_cells {}]
    set weak_cells [get_lib_cells {sg13g2_dlygate* sg13g2_buf_1}]
    set_dont_use $weak_cells
    repair_hold_misses $aim
    unset_dont_use $weak_cells
    place_eco_cells
    release_cells $locked
    route_globally eco_hold_misses -end_incremental
    detailed_route -output_drc [report_file 10_eco.drc_hold_misses.rpt] -droute_end_iter 64 -droute_time_limit $route_seconds
    routed_again 10_eco.hold_misses
    puts "ECO: worst hold [format %.4f [worst_hold_slack]] ns after the hold cells"
}

source $flow_root/flow/$block/eco.tcl
eco_weak_quiet_nets 15.0 1200

report_rules_given_up 10_eco.rules [dict keys $rules_given_up]
set after [count_violations]
set out [open [report_file 10_eco.timing] w]
dict for {check count} $after { puts $out "$check $count" }
puts $out "changed $changed"
close $out
report_timing_summary 10_eco.slack
report_hold_summary 10_eco.slack
puts "after the ECO: $after"
