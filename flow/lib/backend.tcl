# CORNERS
# From the clock tree on, setup is timed at the slow corner and hold at both. The SRAM views give
# the read data's capacitance limit in farads under a pF unit, so each run reads a copy in its own
# folder with the kit's 0.064 pF; the kit's files stay as they are.
proc mended_sram_view {corner} {
    set source $::platform/lib/${::sram_master}_$corner.lib
    set folder $::env(FLOW_DIR)/liberty
    file mkdir $folder
    set channel [open $source]
    set text [read $channel]
    close $channel
    set count [regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\10.064} text]
    if {!$count} { return $source }
    set copy $folder/[file tail $source]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

# Each corner's cell and SRAM views, and the factor on the extracted capacitance that sign-off uses
# with the kit's nominal rules.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1.0}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

# One timing scene for each corner named, under the functional mode.
proc read_corners {corners} {
    set_mode func
    foreach corner $corners {
        define_scene $corner -mode func -liberty [corner_views $corner]
    }
    set ::corners $corners
}

# The slow cell views are read by every stage from the start.
set views_read($platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib) 1

proc corner_views {corner} {
    lassign [dict get $::corner_views $corner] cells sram
    set views [list $::platform/lib/$cells.lib [mended_sram_view $sram]]
    foreach view $views {
        if {[info exists ::views_read($view)]} continue
        read_liberty $view
        set ::views_read($view) 1
    }
    return $views
}

# SCAN SHIFT MODE
# Sign-off times scan shift as well, where the reset ports reach the synchronizers directly and the
# chains' ends meet the scan ports. Its scenes join the functional ones for repair and counts, and
# commands go back to the functional mode.
proc read_shift_mode {} {
    set_mode shift
    tee -variable ::sdc_messages "read_sdc $::flow_root/constraints/bdu_shift.sdc"
    foreach line [split $::sdc_messages \n] {
        if {[regexp {^\[WARNING STA-\d+\].*(not found|does nothing)} $line]} {
            error "a constraint matches nothing: $line"
        }
    }
    uplevel #0 source $::flow_root/flow/$::block/clock.tcl
    set_propagated_clock [all_clocks]
    foreach corner $::corners {
        define_scene shift_$corner -mode shift -liberty [corner_views $corner]
    }
    set_mode func
}

# The corner of a scene, whose name is the corner's, after a mode's prefix.
proc scene_corner {scene} {
    regsub {^shift_} $scene {} corner
    return $corner
}

# REPAIRS
# Repairs size and buffer only, as at placement: the logic stays as synthesis built it, so that
# the routed netlist can be proved equal to the RTL.
set_opt_config -keep_logic 1

# Sign-off extracts 12% more capacitance at the slow corner than the kit's nominal rules, which the
# estimates and the flow's own extraction follow, so slew and load are repaired with that in hand.
set design_margins {-slew_margin 15 -cap_margin 15}

# Estimates foretell the extraction that sign-off runs, with the kit's rules.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# CLOCK ARRIVALS
# Late arrival of clk at the SRAM clock pins, the bank interfaces' registers and all registers, as
# name value lines: at the slow corner, where the insertion delay is the latest of them, and the
# SRAM branch's advance over the bank registers at both corners.
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { return $late }
    return ""
}

proc report_clock_arrivals {name} {
    set out [open [report_file $name] w]
    foreach scene {slow fast} {
        set groups {macros {} banks {} registers {}}
        foreach pin [all_registers -clock clk -clock_pins] {
            set time [clock_arrival $pin $scene]
            if {$time eq ""} continue
            set cell [get_name [$pin instance]]
            if {[get_property [$pin instance] ref_name] eq $::sram_master} {
                dict lappend groups macros $time
                continue
            }
            if {[string match {u_buffer.g_bank*} $cell]} { dict lappend groups banks $time }
            dict lappend groups registers $time
        }
        set mean {}
        set latest 0.0
        dict for {group times} $groups {
            if {![llength $times]} continue
            set times [lsort -real $times]
            dict set mean $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            if {$scene eq "slow"} {
                puts $out [format "%s_count %d" $group [llength $times]]
                puts $out [format "%s_min_ns %.3f" $group [lindex $times 0]]
                puts $out [format "%s_mean_ns %.3f" $group [dict get $mean $group]]
                puts $out [format "%s_max_ns %.3f" $group [lindex $times end]]
            }
            set latest [expr {max($latest, [lindex $times end])}]
        }
        if {[dict exists $mean macros] && [dict exists $mean banks]} {
            puts $out [format "macro_advance_%s_ns %.3f" $scene [expr {[dict get $mean banks] - [dict get $mean macros]}]]
        }
        if {$scene eq "slow"} {
            puts $out [format "insertion_delay_ns %.3f" $latest]
            if {$latest > $::clock_insertion_limit} {
                puts "clk insertion delay [format %.3f $latest] ns is over the limit of $::clock_insertion_limit ns"
            }
        }
    }
    close $out
    puts [exec cat [report_file $name]]
}

# Overflow is the sum, over the congested gcell edges of the report, of usage beyond capacity.
proc global_route_overflow {report} {
    set overflow 0
    set edges 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {congestion:(\d+)} $line -> excess]} {
                incr overflow $excess
                incr edges
            }
        }
        close $channel
    }
    return [list $overflow $edges]
}

# Constraints of a stage behind the tree: port budgets from the tree's mean arrival and propagated
# clocks, estimates by the kit's extraction rules.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_extraction_rules_file $::extraction_rules
    set_propagated_clock [all_clocks]
}

proc worst_hold_slack {} {
    set worst ""
    foreach scene [sta::scenes] {
        set slack [worst_slack -min -scene [$scene name]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Hold figures at both corners beside the setup figures of the slow corner.
proc report_hold_summary {name} {
    set out [open [report_file $name] a]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set worst [worst_slack -min -scene $scene]
        set total [total_negative_slack -min -scene $scene]
        puts $out "hold_${scene}_worst_slack_ns [format %.3f $worst]"
        puts $out "hold_${scene}_tns_ns [format %.3f $total]"
        puts "hold at $scene: worst slack [format %.3f $worst] ns, total negative slack [format %.3f $total] ns"
    }
    close $out
}

# EXTRACTION
# The kit's rules are nominal. Sign-off scales their capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, and so do these copies of the extracted file, one for each scene.
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::extraction_rules
    set nominal [report_file $name.spef]
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    foreach corner $::corners {
        set scale [lindex [dict get $::corner_views $corner] 2]
        set copy [report_file $name.$corner.spef]
        set channel [open $copy w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $channel
        foreach scene [sta::scenes] {
            if {[scene_corner [$scene name]] eq $corner} { read_spef -corner [$scene name] $copy }
        }
    }
}

# Ends and pins that break a check, counted from the timer's reports: setup at the slow corner,
# hold at both, and the slew, capacitance and fanout limits.
proc count_violations {} {
    set slow_scenes {}
    set all_scenes {}
    foreach scene [sta::scenes] {
        lappend all_scenes [$scene name]
        if {[scene_corner [$scene name]] eq "slow"} { lappend slow_scenes [$scene name] }
    }
    set counts {}
    foreach {check options} [list \
        setup [list -max_delay -recovery -scenes $slow_scenes] \
        hold [list -min_delay -removal -scenes $all_scenes] \
        slew {-max_slew} \
        capacitance {-max_capacitance} \
        fanout {-max_fanout}] {
        with_output_to_variable text { report_check_types {*}$options -violators -format slack_only }
        dict set counts $check [regexp -all -line {\s-\d+\.\d+(\s+\(VIOLATED\))?\s*$} $text]
    }
    return $counts
}

# BESIDE AN SRAM PIN
# The place, in database units, at an SRAM pin's x just outside the keep-out of the pin edge, for a
# cell that is to stand beside the pin; detailed placement legalizes it.
proc beside_pin_edge {inst term keepout} {
    set pin [$term getBBox]
    set macro [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
        set y [expr {[$macro yMin] - [dbu [expr {$keepout + 4.0}]]}]
    } else {
        set y [expr {[$macro yMax] + [dbu [expr {$keepout + 0.5}]]}]
    }
    return [list $x $y]
}

# CLOCK BUFFER ON CHOSEN LOADS
# A buffer of the given master at the given place takes the given loads of a clock net onto a clock
# net of its own; returns the buffer.
proc buffer_clock_loads {net loads master inst_name net_name location} {
    set top [block_object]
    set branch [odb::dbNet_create $top $net_name]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $top [$::db findMaster $master] $inst_name]
    foreach term $loads {
        $term disconnect
        $term connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# PORT BUFFERS
# Every input port that switches meets the logic through a buffer of its own at its pin. The
# port buffering passes over an input that already drives a buffer beside logic, and repairs can
# leave a port without one; such an input gets a buffer in front of all its loads.
set port_buffer_cell sg13g2_buf_4
proc unbuffered_ports {} {
    set top [block_object]
    set nets {}
    foreach port [all_inputs -no_clocks] {
        set net [[$top findBTerm [get_name $port]] getNet]
        if {$net eq "NULL"} continue
        set logic 0
        foreach term [$net getITerms] {
            if {![regexp {^sg13g2_(buf|dlygate)} [[[$term getInst] getMaster] getName]]} { set logic 1 }
        }
        if {$logic} { lappend nets $net }
    }
    return $nets
}
proc buffer_unbuffered_ports {} {
    set nets [unbuffered_ports]
    foreach net $nets {
        insert_buffer -buffer_cell $::port_buffer_cell -net [$net getName] \
            -buffer_name port_buffer -net_name port_net
    }
    return [llength $nets]
}

# DIODES AT THE SRAM INPUTS
# The SRAM's abstract carries no antenna figures, so the flow's antenna check passes nets into its
# pins that sign-off then counts over the ratio (run 010: bank 5's A_BIST_ADDR[3] in the full outline,
# 243 against 200). An input pin whose nearest driver lies farther than the given distance gets a
# diode of its own just outside the pin edge's keep-out, placed before global routing; detailed
# placement then legalizes the diodes. A diode at every one of the 3,456 SRAM inputs crowded the
# pin edges: global-route overflow rose to 42,172 and setup on global routes to -7.1 ns (run 011,
# stopped). Of the SRAM inputs after the clock tree of run 011, 1,837 have their driver within
# 50 um, 248 over 200 um and 114 over 250 um.
proc add_sram_input_diodes {diode_cell keepout distance} {
    set top [block_object]
    set master [$::db findMaster $diode_cell]
    set count 0
    foreach {bank inst} [find_banks] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getIoType] ne "INPUT"} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [$term getBBox]
            lassign [beside_pin_edge $inst $term $keepout] x y
            set middle_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set nearest {}
            foreach driver [$net getITerms] {
                if {[[$driver getMTerm] getIoType] ne "OUTPUT"} continue
                lassign [$driver getAvgXY] found driver_x driver_y
                if {!$found} continue
                set way [expr {abs($driver_x - $x) + abs($driver_y - $middle_y)}]
                if {$nearest eq "" || $way < $nearest} { set nearest $way }
            }
            if {$nearest ne "" && $nearest <= [dbu $distance]} continue
            set diode [odb::dbInst_create $top $master sram_diode_${bank}_$count]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr count
        }
    }
    global_connect
    return $count
}


# CLOCK DRIVER SIZES
# Sign-off holds register clock pins to 150 ps at the typical corner. Each buffer or inverter that
# drives a clock net with a load over the given slew at the slow corner is sized up, a step a
# round; returns the number of cells changed.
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
set resized_clock_cells {}
proc size_up_clock_drivers {aim rounds} {
    set resized 0
    for {set round 0} {$round < $rounds} {incr round} {
        set drivers [slow_clock_drivers $aim]
        if {![llength $drivers]} break
        foreach inst $drivers {
            replace_cell [$inst getName] [next_clock_size [[$inst getMaster] getName]]
            lappend ::resized_clock_cells $inst
            incr resized
        }
    }
    return $resized
}

# TEST CONTROLS
# Case analysis holds scan_en and test_mode constant in both modes, and repair passes over constant
# nets, although sign-off holds them to the slew limit too. Repairs of slew and load run with them
# free, and the modes' case analysis is set again afterwards.
proc free_test_controls {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode func
}
proc hold_test_controls {} {
    set_mode shift
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    set_mode func
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DISTRIBUTION TREES
# The synchronized resets reach most registers, and the test enable every clock gate. Left to
# repair, the reset became a chain of up to 55 buffers (run 012, narrow outline: u_clk_reset.stage2
# to u_seq.timer[4] took 11.4 ns, recovery -0.9 ns). Each is rebuilt as a tree: the buffers and
# inverters that repair put on it are removed, its loads are split by halves along the wider side
# into groups of at most the fanout limit, each group gets a buffer at the load nearest its middle,
# and the same is done with those buffers' inputs until one group is left, which a root buffer
# beside the driver takes.
proc span_of {points} {
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc split_points {points limit} {
    set count [llength $points]
    if {$count <= $limit} { return [list $points] }
    set groups [expr {($count + $limit - 1) / $limit}]
    set first [expr {($groups / 2) * $limit}]
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    return [concat [split_points [lrange $sorted 0 [expr {$first - 1}]] $limit] \
        [split_points [lrange $sorted $first end] $limit]]
}

proc tree_buffer_cell {points} {
    set span [microns [span_of $points]]
    foreach {reach cell} $::tree_buffer_cells {
        if {$span <= $reach} { return $cell }
    }
    return [lindex $::tree_buffer_cells end]
}

proc is_plain_buffer {inst} {
    return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc is_plain_inverter {inst} {
    return [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]
}

# Repair leaves a built tree as it stands: in the first run with these trees, repair at the tree
# stage and in the ECO made chains of buffers on the reset's leaves again (the narrow outline's
# recovery at -3.4 ns after the ECO). Its buffers stand at most 8 loads from their leaves, sized by
# the group's span, so they meet the slew limit by construction.
proc hold_tree {prefix} {
    foreach inst [[block_object] getInsts] {
        if {![string match ${prefix}_tree_* [$inst getName]]} continue
        $inst setDoNotTouch 1
        set output [lindex [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
        [$output getNet] setDoNotTouch 1
    }
}

# Buffers, from the leaves up, for the given loads, until at most the given number of input pins is
# left for the level above; returns those pins.
proc build_tree_levels {points prefix limit {passage {}}} {
    set top [block_object]
    set level 0
    while {[llength $points] > $limit} {
        set last [expr {$limit == 1 && [llength $points] <= $::tree_fanout}]
        set next {}
        set index 0
        foreach group [split_points $points $::tree_fanout] {
            set name ${prefix}_${level}_$index
            set buffer [odb::dbInst_create $top [$::db findMaster [tree_buffer_cell $group]] $name]
            set net [odb::dbNet_create $top ${name}_net]
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach point $group {
                lassign $point x y term
                $term disconnect
                $term connect $net
                incr sum_x $x
                incr sum_y $y
            }
            # The buffer stands at the load nearest the group's middle, since the middle of a
            # group on both sides of a strip lies on an SRAM, and joins that load's fence: outside
            # it, legalizing moved channel B's buffers across strip M into channel A.
            set middle_x [expr {$sum_x / [llength $group]}]
            set middle_y [expr {$sum_y / [llength $group]}]
            set nearest ""
            foreach point $group {
                lassign $point x y
                set way [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
                if {$nearest eq "" || $way < $nearest} {
                    set nearest $way
                    set place [list $x $y]
                    set fence [[[lindex $point 2] getInst] getGroup]
                }
            }
            lassign $place x y
            # A band's last buffer stands in the gutter, level with its load, so that the root net
            # runs up the gutter and not across the block.
            if {$last && [llength $passage]} {
                lassign $passage x1 x2
                set x [expr {min(max($x, $x1), $x2)}]
                if {$fence ne "NULL" && ![inside_fence $fence $x $y]} { set fence NULL }
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            if {$fence ne "NULL"} { $fence addInst $buffer }
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
            incr ::tree_cells_added
        }
        set points $next
        incr level
    }
    return $points
}

# Bands of rows between and beside the SRAM strips, counted from the bottom: even for the rows
# between strips, odd for those level with a strip in the gutter. Rows level with a strip outside
# the gutter, the east column of the full outline, join the nearer channel, which they reach without
# crossing an SRAM.
proc strip_spans {} {
    set spans {}
    foreach {bank inst} [find_banks] {
        set box [$inst getBBox]
        set span [list [$box yMin] [$box yMax]]
        if {[lsearch -exact $spans $span] < 0} { lappend spans $span }
    }
    return [lsort -integer -index 0 $spans]
}

proc band_of {x y spans gutter} {
    set band 0
    set last [expr {2 * [llength $spans] - 1}]
    foreach span $spans {
        lassign $span bottom top
        if {$y >= $top} {
            incr band 2
        } elseif {$y >= $bottom} {
            incr band
            lassign $gutter x1 x2
            if {$x >= $x1 && $x <= $x2} { return $band }
            if {$band == 1 || ($band < $last && $y - $bottom > $top - $y)} { return [expr {$band + 1}] }
            return [expr {$band - 1}]
        }
    }
    # The gutter's rows above the highest strip are the gutter beside it.
    return [expr {min($band, $last)}]
}

# The gutter: the widest gap between SRAM columns, less the keep-outs and a margin for the cells.
proc gutter_span {} {
    set edges {}
    foreach {bank inst} [find_banks] {
        set box [$inst getBBox]
        lappend edges [list [$box xMin] [$box xMax]]
    }
    set edges [lsort -integer -index 0 -unique $edges]
    set widest {}
    for {set i 1} {$i < [llength $edges]} {incr i} {
        set left [lindex $edges $i-1 1]
        set right [lindex $edges $i 0]
        if {![llength $widest] || $right - $left > [lindex $widest 1] - [lindex $widest 0]} {
            set widest [list $left $right]
        }
    }
    lassign $widest left right
    set margin [dbu [expr {$::keepout_other + 10.0}]]
    return [list [expr {$left + $margin}] [expr {$right - $margin}]]
}

proc inside_fence {group x y} {
    foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

# Repair may have put inverter pairs on such a net as well as buffers, so the loads are collected
# with their polarity: those behind an odd number of inverters get a tree whose root is an
# inverter. Each band gets a tree of its own up to one buffer, and only the root's net leaves its
# band: groups that took loads on both sides of strip M had their nets cross the SRAMs, where the
# vertical layers have no tracks (368 of the narrow outline's 803 overflowed gcell edges at full
# capacity in run 022).
proc build_distribution_tree {root_net prefix} {
    set top [block_object]
    set sinks {0 {} 1 {}}
    set old_cells {}
    set old_nets {}
    set nets [list $root_net 0]
    while {[llength $nets]} {
        lassign $nets net polarity
        set nets [lrange $nets 2 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set through [is_plain_buffer $inst]
            set inverting [is_plain_inverter $inst]
            if {$through || $inverting} {
                lappend old_cells $inst
                set output [$inst findITerm [expr {$through ? "X" : "Y"}]]
                set output_net [$output getNet]
                if {$output_net ne "NULL"} {
                    lappend old_nets $output_net
                    lappend nets $output_net [expr {$polarity ^ $inverting}]
                }
                continue
            }
            dict lappend sinks $polarity $term
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} { error "$prefix tree reaches port [$bterm getName]" }
        }
    }
    foreach inst $old_cells { odb::dbInst_destroy $inst }
    foreach net $old_nets { odb::dbNet_destroy $net }

    set driver ""
    foreach term [$root_net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver ne ""} {
        lassign [$driver getAvgXY] found root_x root_y
    } else {
        set pin [[lindex [[lindex [$root_net getBTerms] 0] getBPins] 0] getBBox]
        set root_x [$pin xMin]
        set root_y [$pin yMin]
    }
    set ::tree_cells_added 0
    set loads 0
    foreach polarity {0 1} {
        set terms [dict get $sinks $polarity]
        if {![llength $terms]} continue
        incr loads [llength $terms]
        set spans [strip_spans]
        set gutter [gutter_span]
        set bands {}
        foreach term $terms {
            lassign [$term getAvgXY] found x y
            dict lappend bands [band_of $x $y $spans $gutter] [list $x $y $term]
        }
        set name ${prefix}_tree[expr {$polarity ? "_inverted" : ""}]
        set limit [expr {[dict size $bands] > 1 ? 1 : $::tree_fanout}]
        set points {}
        dict for {band band_points} $bands {
            lappend points {*}[build_tree_levels $band_points ${name}_band${band} $limit $gutter]
        }
        if {[llength $points] > $::tree_fanout} { error "$name: [llength $points] band roots" }
        set root_cell [lindex $::tree_buffer_cells end]
        # The band roots stand in the gutter from its foot to its head. A trunk buffer in the gutter,
        # midway between the lowest and the highest, drives them, so that the root's net runs only
        # from the driver to the gutter: driven from the driver's side, the root net of the first
        # layout with bands in the gutter ran 2,900 um and reached 2.52 ns of slew at sign-off's
        # slow corner, over the 2.51 ns limit.
        if {[dict size $bands] > 1} {
            set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
            lassign $gutter x1 x2
            set trunk_x [expr {min(max($root_x, $x1), $x2)}]
            set trunk_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
            set trunk [odb::dbInst_create $top [$::db findMaster $root_cell] ${name}_trunk]
            set trunk_net [odb::dbNet_create $top ${name}_trunk_net]
            [$trunk findITerm X] connect $trunk_net
            foreach point $points {
                set term [lindex $point 2]
                $term disconnect
                $term connect $trunk_net
            }
            $trunk setLocation $trunk_x $trunk_y
            $trunk setPlacementStatus PLACED
            set points [list [list $trunk_x $trunk_y [$trunk findITerm A]]]
            incr ::tree_cells_added
        }
        set output X
        if {$polarity} {
            regsub {_buf_} $root_cell {_inv_} root_cell
            set output Y
        }
        set root [odb::dbInst_create $top [$::db findMaster $root_cell] ${name}_root]
        set net [odb::dbNet_create $top ${name}_root_net]
        [$root findITerm $output] connect $net
        foreach point $points {
            set term [lindex $point 2]
            $term disconnect
            $term connect $net
        }
        [$root findITerm A] connect $root_net
        $root setLocation $root_x $root_y
        $root setPlacementStatus PLACED
        incr ::tree_cells_added
    }
    hold_tree $prefix
    puts "$prefix tree: [llength $old_cells] buffers and inverters removed, $::tree_cells_added placed for $loads loads"
    return $::tree_cells_added
}

# The net behind a cell's output, past any plain buffers, that first reaches a cell of the given
# master pattern; returns that cell's output net.
proc net_after {inst_pattern output master_pattern} {
    set top [block_object]
    set insts [lsearch -all -inline -glob [lmap inst [$top getInsts] { $inst getName }] $inst_pattern]
    if {[llength $insts] != 1} { error "expected one cell named $inst_pattern, found [llength $insts]" }
    set nets [list [[[$top findInst [lindex $insts 0]] findITerm $output] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[string match $master_pattern [[$inst getMaster] getName]]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} { return [$pin getNet] }
                }
            }
            if {[is_plain_buffer $inst]} { lappend nets [[$inst findITerm X] getNet] }
        }
    }
    error "no $master_pattern found after $inst_pattern/$output"
}

# The nets that drive the clock gates' test enables, traced back past plain buffers.
proc gate_enable_roots {gate_cell} {
    set roots {}
    foreach inst [[block_object] getInsts] {
        if {[[$inst getMaster] getName] ne $gate_cell} continue
        set net [[$inst findITerm SCE] getNet]
        while {1} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq "" || !([is_plain_buffer $driver] || [is_plain_inverter $driver])} break
            set net [[$driver findITerm A] getNet]
        }
        dict set roots [$net getName] $net
    }
    return [dict values $roots]
}

# SRAM INPUT CELLS
# A fence holds its units' cells and no other. A cell that repair adds in front of an SRAM input is
# legalized outside the bank's fence, and once channel B's few free rows were full, the ECO's hold
# buffers for bank 2's inputs stood in channel A, 800 um away across strip M, with nets of 3 to
# 4 mm (run 015, full outline: slew 5.1 ns at A_DIN[54], setup -1.6 ns). A cell outside every fence
# that drives only SRAM pins joins the fence of its driver. Letting every added cell join the fence
# of its loads instead put some 2,600 cells into the narrow outline's fences at the tree stage, and
# its overflow at full capacity rose from 1,705 to 2,951 (runs 015 and 016). Returns the number of
# cells that joined.
proc join_sram_input_fences {} {
    set joined 0
    foreach inst [[block_object] getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set fences {}
        set loads 0
        set other 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach peer [$net getITerms] {
                set peer_inst [$peer getInst]
                if {$peer_inst eq $inst} continue
                if {[$term isOutputSignal]} {
                    if {[$peer isOutputSignal]} continue
                    if {[[$peer_inst getMaster] isBlock]} { incr loads } else { incr other }
                } elseif {[$peer isOutputSignal]} {
                    lappend fences [$peer_inst getGroup]
                }
            }
        }
        set fences [lsort -unique $fences]
        if {!$loads || $other || [llength $fences] != 1 || $fences eq "NULL"} continue
        $fences addInst $inst
        incr joined
    }
    return $joined
}

# DETOURED NETS
# A net whose driver and load stand on opposite sides of an SRAM strip is routed round the strip
# through the gutter or past its end, and repair on global routes can judge it shorter than the
# router makes it: in run 017 the narrow outline's u_buffer._3919_/B1 was driven over 2.7 mm
# (0.8 pF) from the far side of strip M, at 4.27 ns of slew. Each load pin still over its slew
# limit on extracted wires gets a repeater halfway along the routed path from its driver; on a
# held tree, the driver is sized up instead. The routed path is read from the net's wire as a
# graph of its points, vias joining layers at one point.
proc wire_graph {net} {
    set edges {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $edges }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points [dict create]
    set previous ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH} {
            set previous ""
        } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            # A branch starts at a point already decoded.
            set previous ""
            set junction [$decoder getJunctionValue]
            if {[dict exists $points $junction]} { set previous [dict get $points $junction] }
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            set point "$x $y"
            if {$previous ne "" && $previous ne $point} {
                dict lappend edges $previous $point
                dict lappend edges $point $previous
            }
            if {![dict exists $edges $point]} { dict set edges $point {} }
            dict set points [$decoder getJunctionId] $point
            set previous $point
        }
    }
    return $edges
}

proc nearest_point {edges x y} {
    set best ""
    foreach point [dict keys $edges] {
        lassign $point px py
        set way [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $way < $best_way} { set best $point; set best_way $way }
    }
    return $best
}

# The point halfway along the routed path between two pins, in database units, or "" if the net
# has no wire joining them.
proc routed_midpoint {net from_term to_term} {
    set edges [wire_graph $net]
    if {![dict size $edges]} { return "" }
    lassign [$from_term getAvgXY] found fx fy
    lassign [$to_term getAvgXY] found tx ty
    set start [nearest_point $edges $fx $fy]
    set goal [nearest_point $edges $tx $ty]
    # Dijkstra over the wire's points, which are few.
    set distance [dict create $start 0]
    set parent [dict create]
    set open [list $start]
    set done [dict create]
    while {[llength $open]} {
        set open [lsort -command [list apply {{d a b} { expr {[dict get $d $a] - [dict get $d $b] < 0 ? -1 : 1} }} $distance] $open]
        set point [lindex $open 0]
        set open [lrange $open 1 end]
        if {[dict exists $done $point]} continue
        dict set done $point 1
        if {$point eq $goal} break
        lassign $point x y
        foreach next [dict get $edges $point] {
            lassign $next nx ny
            set way [expr {[dict get $distance $point] + abs($nx - $x) + abs($ny - $y)}]
            if {![dict exists $distance $next] || $way < [dict get $distance $next]} {
                dict set distance $next $way
                dict set parent $next $point
                lappend open $next
            }
        }
    }
    if {![dict exists $done $goal]} { return "" }
    set path [list $goal]
    while {[lindex $path 0] ne $start} { set path [linsert $path 0 [dict get $parent [lindex $path 0]]] }
    set half [expr {[dict get $distance $goal] / 2.0}]
    set walked 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set step [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$walked + $step >= $half} {
            set share [expr {$step ? ($half - $walked) / double($step) : 0}]
            return [list [expr {round($ax + ($bx - $ax) * $share)}] [expr {round($ay + ($by - $ay) * $share)}] \
                [dict get $distance $goal]]
        }
        set walked [expr {$walked + $step}]
    }
    return [list {*}$goal [dict get $distance $goal]]
}

# Pins over their slew or capacitance limit, from the timer's report.
proc limit_violators {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins [string map {[ \\[ ] \\]} $pin]
        }
    }
    return [lsort -unique $pins]
}

# The pins over a limit are taken net by net, since a repeater rewires its net. A net gets one
# repeater for its loads over the limit, or for all its loads where the driver's own pin is over,
# halfway along the routed path to the farthest of them.
proc repeat_detoured_nets {repeater_cell} {
    set top [block_object]
    set by_net [dict create]
    foreach name [limit_violators] {
        set term [sta::sta_to_db_pin [get_pins $name]]
        if {$term eq "" || $term eq "NULL" || [$term getNet] eq "NULL"} { puts "detoured nets: $name passed over"; continue }
        dict lappend by_net [[$term getNet] getName] $term
    }
    set repeaters 0
    set sized {}
    dict for {net_name terms} $by_net {
        set net [$top findNet $net_name]
        set driver ""
        foreach peer [$net getITerms] { if {[$peer isOutputSignal]} { set driver $peer } }
        if {$driver eq ""} { puts "detoured nets: $net_name has no cell driver"; continue }
        set driver_inst [$driver getInst]
        if {[$net isDoNotTouch]} {
            if {$driver_inst in $sized} continue
            set bigger [next_clock_size [[$driver_inst getMaster] getName]]
            if {$bigger eq ""} { puts "detoured nets: held driver [$driver_inst getName] is at its largest"; continue }
            $driver_inst setDoNotTouch 0
            replace_cell [$driver_inst getName] $bigger
            $driver_inst setDoNotTouch 1
            lappend sized $driver_inst
            puts "detoured nets: held driver [$driver_inst getName] sized to $bigger on $net_name"
            continue
        }
        set loads [lmap term $terms { if {[$term isOutputSignal]} continue; set term }]
        if {[llength $loads] < [llength $terms]} {
            set loads [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set farthest ""
        foreach term $loads {
            lassign [$term getAvgXY] found x y
            set way [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$farthest eq "" || $way > $farthest_way} { set farthest $term; set farthest_way $way }
        }
        set middle [routed_midpoint $net $driver $farthest]
        if {$middle eq ""} { puts "detoured nets: $net_name has no routed path"; continue }
        lassign $middle x y length
        insert_buffer -buffer_cell $repeater_cell -load_pins [lmap term $loads { get_pins [$term getName] }] \
            -location [list [microns $x] [microns $y]] -buffer_name detour_repeater -net_name detour_net
        puts "detoured nets: repeater on $net_name for [llength $loads] loads at [format %.1f [microns $x]] [format %.1f [microns $y]], [format %.0f [microns $length]] um of routed path"
        incr repeaters
    }
    return [expr {$repeaters + [llength $sized]}]
}

# LATE CLOCK BRANCHES
# The tree stage sizes the clock cells on estimates, which see neither the router's way round an
# SRAM strip nor the coupling of the clock wires, and later legalizations push clock cells aside for
# repair and hold cells. In run 020 the latest registers came 0.55 ns after the tree stage's figure:
# bank 5's read data behind a gate tree whose root buffer drove 0.16 pF extracted against 0.10
# estimated, at 0.31 ns of slew, and bank 1's behind a tree net of 3.5 mm routed round strip M. The
# clock paths of the pins over an aim are walked back to the clock port, stage by stage, and sized on
# the extracted wires.

# Late arrival of clk at the slow corner at every register and SRAM clock pin over the aim, as a
# dictionary of pin names and times.
proc late_clock_pins {aim} {
    set late [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set time [clock_arrival $pin slow]
        if {$time ne "" && $time > $aim} { dict set late [get_full_name $pin] $time }
    }
    return $late
}

# The stages of a clock pin's path as driver and load terminals, from the pin back to the port.
proc clock_path_stages {term} {
    set stages {}
    while {1} {
        set net [$term getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach peer [$net getITerms] { if {[$peer isOutputSignal]} { set driver $peer } }
        if {$driver eq ""} break
        lappend stages [list $driver $term]
        set input ""
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} { set input $pin }
        }
        if {$input eq ""} break
        set term $input
    }
    return $stages
}

proc pin_arrival {term} {
    return [clock_arrival [get_pins [$term getName]] slow]
}

# Each driver that can be sized up on the path of a late pin is tried a size larger, the worst slew
# at its loads first, and kept only if the pins behind it come earlier and no pin of the watched set
# comes later than the latest before. Returns the cells kept larger.
proc size_late_clock_drivers {late watch rounds} {
    set top [block_object]
    set kept {}
    set rows [fixed_cells_by_row]
    for {set round 0} {$round < $rounds} {incr round} {
        set behind [dict create]
        dict for {name time} $late {
            foreach stage [clock_path_stages [sta::sta_to_db_pin [get_pins $name]]] {
                set inst [[lindex $stage 0] getInst]
                if {[next_clock_size [[$inst getMaster] getName]] eq ""} continue
                dict lappend behind [$inst getName] $name
            }
        }
        set ranked {}
        dict for {inst_name names} $behind {
            set inst [$top findInst $inst_name]
            set worst 0.0
            foreach term [$inst getITerms] {
                if {![$term isOutputSignal]} continue
                foreach load [[$term getNet] getITerms] {
                    if {[$load isOutputSignal]} continue
                    set worst [expr {max($worst, [get_property [get_pins [$load getName]] slew_max])}]
                }
            }
            lappend ranked [list $inst_name $worst]
        }
        set changed 0
        foreach pair [lsort -real -decreasing -index 1 $ranked] {
            set inst_name [lindex $pair 0]
            set inst [$top findInst $inst_name]
            set pins [lsort -unique [dict get $behind $inst_name]]
            set before_behind [latest_of $pins]
            set before_watch [latest_of $watch]
            set master [[$inst getMaster] getName]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            replace_cell $inst_name [next_clock_size $master]
            if {[fits_in_place $inst rows] && [latest_of $pins] < $before_behind - 0.002
                && [latest_of $watch] <= $before_watch + 0.0005} {
                lappend kept $inst
                lappend ::resized_clock_cells $inst
                incr changed
            } else {
                replace_cell $inst_name $master
                set box [$inst getBBox]
                if {[dict exists $rows [$box yMin] $inst]} { dict set rows [$box yMin] $inst [list [$box xMin] [$box xMax]] }
            }
            if {$held} { $inst setDoNotTouch 1 }
        }
        if {!$changed} break
    }
    return $kept
}

# A larger size is taken only where it fits in place, clear of the cells that legalization may not
# move: the fixed ones and the other clock cells, which the passes below lock. The cells are kept by
# row, as the spans that they take.
proc fixed_cells_by_row {} {
    set clock_cells [dict create]
    foreach net [[block_object] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { dict set clock_cells [$term getInst] 1 } }
    }
    set rows [dict create]
    foreach inst [[block_object] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $clock_cells $inst]} continue
        set box [$inst getBBox]
        dict set rows [$box yMin] $inst [list [$box xMin] [$box xMax]]
    }
    return $rows
}

proc fits_in_place {inst rows_name} {
    upvar 1 $rows_name rows
    set box [$inst getBBox]
    set row [$box yMin]
    if {[dict exists $rows $row]} {
        dict for {other span} [dict get $rows $row] {
            if {$other eq $inst} continue
            lassign $span low high
            if {$low < [$box xMax] && [$box xMin] < $high} { return 0 }
        }
    }
    dict set rows $row $inst [list [$box xMin] [$box xMax]]
    return 1
}

proc latest_of {pin_names} {
    set latest 0.0
    foreach name $pin_names { set latest [expr {max($latest, [clock_arrival [get_pins $name] slow])}] }
    return $latest
}

# Legalization after sizing moves the cells that stand in the way of the larger ones, clock cells
# too: in the first trial of the sizing above, it pushed the root buffer of bank 5's read data gate
# tree 640 um along channel B and put those registers 0.62 ns later, and a leaf that had been sized
# up went 880 um from its registers in the narrow outline. Every cell that drives a clock net is
# therefore locked in place while a pass repairs and legalizes, so that the other cells make room;
# a larger cell that overlaps a locked or fixed one is left free to move. Returns the cells that this
# call locked.
proc lock_clock_cells {} {
    set clock_cells {}
    foreach net [[block_object] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[$inst getPlacementStatus] eq "PLACED"} { lappend clock_cells $inst }
        }
    }
    set clock_cells [lsort -unique $clock_cells]
    set grown {}
    foreach inst $::resized_clock_cells {
        if {$inst in $clock_cells} { dict set grown $inst [$inst getBBox] }
    }
    set blocked {}
    foreach other [[block_object] getInsts] {
        if {![dict size $grown]} break
        if {[$other getPlacementStatus] eq "PLACED" && $other ni $clock_cells} continue
        set box [$other getBBox]
        dict for {inst grown_box} $grown {
            if {$inst eq $other} continue
            if {[$box xMin] < [$grown_box xMax] && [$grown_box xMin] < [$box xMax]
                && [$box yMin] < [$grown_box yMax] && [$grown_box yMin] < [$box yMax]} {
                lappend blocked $inst
                dict unset grown $inst
            }
        }
    }
    set locked {}
    foreach inst $clock_cells {
        if {$inst in $blocked} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "clock cells locked: [llength $locked], [llength $blocked] sized up and overlapping left free"
    return $locked
}

proc release_cells {cells} {
    foreach inst $cells { $inst setPlacementStatus PLACED }
}

# REPEATERS ACROSS STRIPS
# The global router looks for a net's route near the box of its pins. A net with pins on both sides
# of strip M, all of them far from the gutter, finds no way round the SRAMs there and is routed over
# them, where the vertical layers have no tracks: in run 022 seven nets that crossed strip M
# outright made 527 of the narrow outline's 803 overflowed edges at full capacity. Such a net gets a buffer in the gutter, beside
# the strip, that drives the loads across it, so that both parts reach the gutter.
proc strip_passages {span} {
    lassign $span bottom top
    set core [[block_object] getCoreArea]
    set edges {}
    foreach {bank inst} [find_banks] {
        set box [$inst getBBox]
        if {[$box yMin] != $bottom} continue
        lappend edges [list [$box xMin] [$box xMax]]
    }
    set passages {}
    set left [$core xMin]
    foreach edge [lsort -integer -index 0 $edges] {
        lassign $edge x1 x2
        if {$x1 - $left > [dbu $::passage_least_width]} { lappend passages [list $left $x1] }
        set left [expr {max($left, $x2)}]
    }
    if {[$core xMax] - $left > [dbu $::passage_least_width]} { lappend passages [list $left [$core xMax]] }
    return $passages
}

set strip_repeaters 0
proc repeat_across_strips {repeater_cell} {
    set top [block_object]
    set master [$::db findMaster $repeater_cell]
    set reach [dbu $::passage_reach]
    set added 0
    foreach span [strip_spans] {
        lassign $span bottom top_y
        set passages [strip_passages $span]
        if {![llength $passages]} continue
        foreach net [$top getNets] {
            if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
            set driver ""
            set below {}
            set above {}
            set xs {}
            foreach term [$net getITerms] {
                lassign [$term getAvgXY] found x y
                lappend xs $x
                if {[$term isOutputSignal]} {
                    set driver $term
                    set driver_y $y
                } elseif {$y < $bottom} {
                    lappend below $term
                } elseif {$y > $top_y} {
                    lappend above $term
                }
            }
            if {$driver eq "" || ![llength $below] || ![llength $above]} continue
            set xs [lsort -integer $xs]
            set x_min [lindex $xs 0]
            set x_max [lindex $xs end]
            set best ""
            foreach passage $passages {
                lassign $passage p1 p2
                set way [expr {max(0, $p1 - $x_max, $x_min - $p2)}]
                if {$best eq "" || $way < $best} {
                    set best $way
                    set x [expr {min(max(($x_min + $x_max) / 2, $p1 + [dbu 20]), $p2 - [dbu 20])}]
                }
            }
            if {$best <= $reach} continue
            set across [expr {$driver_y < ($bottom + $top_y) / 2 ? $above : $below}]
            set name strip_repeater_[incr ::strip_repeaters]
            set repeater [odb::dbInst_create $top $master $name]
            set repeated [odb::dbNet_create $top ${name}_net]
            [$repeater findITerm A] connect $net
            [$repeater findITerm X] connect $repeated
            foreach term $across {
                $term disconnect
                $term connect $repeated
            }
            $repeater setLocation $x [expr {($bottom + $top_y) / 2}]
            $repeater setPlacementStatus PLACED
            incr added
        }
    }
    return $added
}

# CROSSTALK RULES
# The nets that must stay quiet, the reset and test-control trees' nets above their leaves, get double
# width and spacing before the first global route, so that the router plans their room: the wider
# wire halves the resistance that holds the far receivers, and the spacing cuts the coupling. Leaf
# nets are short and driven at drive 4 or more by the tree builder. A net whose driver is below
# drive 4 gets double spacing alone, since the wider wire's load is more than such a driver may carry.
# The clock tree builder gives its trunks double spacing; a long clock net that it left without a
# rule gets the same, so that the clock keeps its insertion delay and loses coupling.
proc crosstalk_rule {name} {
    set rule [[block_object] findNonDefaultRule $name]
    if {$rule ne "NULL"} { return $rule }
    switch $name {
        crosstalk_wide { create_ndr -name crosstalk_wide -width *2 -spacing *2 }
        crosstalk_spaced { create_ndr -name crosstalk_spaced -spacing *2 }
    }
    return [[block_object] findNonDefaultRule $name]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc net_span {net} {
    set points {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    if {[llength $points] < 2} { return 0 }
    return [span_of $points]
}

proc is_tree_net {net} {
    return [regexp {^(clk_reset|ring_reset|gate_enable\d+|scan_enable)_tree} [$net getName]]
}

# Returns the nets that took a rule, as name and rule.
proc assign_crosstalk_rules {} {
    set assigned {}
    foreach net [[block_object] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        if {!$clock && ![is_tree_net $net]} continue
        if {[$net getNonDefaultRule] ne "NULL"} continue
        set span [microns [net_span $net]]
        if {$span < ($clock ? $::clock_trunk_span : $::quiet_rule_span)} continue
        set driver [net_driver $net]
        set rule crosstalk_wide
        if {$clock || ($driver ne "" && [regexp {_(1|2)$} [[[$driver getInst] getMaster] getName]])} {
            set rule crosstalk_spaced
        }
        $net setNonDefaultRule [crosstalk_rule $rule]
        lappend assigned [list [$net getName] $rule]
    }
    return $assigned
}

proc crosstalk_rule_nets {} {
    set nets {}
    foreach net [[block_object] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { lappend nets [$net getName] }
    }
    return $nets
}

# The router gives up a net's rule where the rule would overflow a gcell, and says so. Each global
# route runs through this, which keeps the nets whose rule it gave up.
set rules_given_up {}
# A route that finds no congestion writes the markers of an earlier one into its report, so the
# markers are dropped first, and the message that says so stops the flow.
proc route_globally {label args} {
    set markers [[block_object] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
    tee -variable ::router_messages "global_route $args"
    set messages [read_global_route_messages $::router_messages]
    if {![dict get $messages read]} { error "the global route's messages were not read back" }
    if {[dict get $messages stale_markers]} { error "the global route's report holds an earlier route's markers" }
    set given_up [dict get $messages given_up]
    dict set ::rules_given_up $label [lsort -unique $given_up]
    return [llength $given_up]
}

# Written beside the stage's reports; a rule given up in the route that the detailed router follows
# stops the flow.
proc report_rules_given_up {name finals} {
    set out [open [report_file $name] w]
    puts $out "nets with a rule: [llength [crosstalk_rule_nets]]"
    dict for {label nets} $::rules_given_up {
        puts $out "$label: [llength $nets] rules given up[expr {[llength $nets] ? ": [join $nets]" : ""}]"
    }
    close $out
    set lost {}
    foreach final $finals {
        if {[dict exists $::rules_given_up $final]} { lappend lost {*}[dict get $::rules_given_up $final] }
    }
    if {[llength $lost]} {
        error "a global route that the detailed router follows gave up the rules of [join [lsort -unique $lost]];\
            see [report_file $name]"
    }
}
