set flow_root [file normalize [file dirname [info script]]/../..]
set block $::env(FLOW_BLOCK)
source $flow_root/flow/$block/setup.tcl
source $flow_root/tools/layout.tcl

set_thread_count $::env(FLOW_THREADS)
set db [ord::get_db]

# LIBRARIES
# The flow platform's views of the kit, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram_master.lef]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram_master}_slow_1p08V_125C.lib

proc read_stage {name} {
    read_db $::env(FLOW_DIR)/$name.odb
}

# Cells added by the stage join the supplies by the grid's rules before the database is written.
proc write_stage {name} {
    if {[llength [[block_object] getGlobalConnects]]} { global_connect }
    write_db $::env(FLOW_DIR)/$name.odb
    write_def $::env(FLOW_DIR)/$name.def
}

proc report_file {name} {
    return $::env(FLOW_DIR)/$name
}

# Every stage times against the functional constraints at the slow corner, with the kit's wire
# values for estimates before extraction.
proc read_constraints {} {
    tee -variable ::sdc_messages "read_sdc $::flow_root/constraints/bdu_func.sdc"
    foreach line [split $::sdc_messages \n] {
        if {[regexp {^\[WARNING STA-\d+\].*(not found|does nothing)} $line]} {
            error "a constraint matches nothing: $line"
        }
    }
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
    uplevel #0 source $::flow_root/flow/$::block/clock.tcl
}

proc block_object {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# The SRAMs by master, keyed by bank number from their instance names.
proc find_banks {} {
    set banks {}
    foreach inst [[block_object] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
            error "SRAM [$inst getName] carries no bank number"
        }
        dict set banks $bank $inst
    }
    if {[dict size $banks] != 12} {
        error "found [dict size $banks] SRAMs of $::sram_master, expected 12"
    }
    return $banks
}

# Timing figures at the slow corner, written as name value lines.
proc report_timing_summary {name} {
    set worst [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    set out [open [report_file $name] w]
    puts $out "setup_wns_ns [format %.3f [expr {min(0.0, $worst)}]]"
    puts $out "setup_worst_slack_ns [format %.3f $worst]"
    puts $out "setup_tns_ns [format %.3f $total]"
    close $out
    report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded > [report_file $name.paths]
    puts "setup worst slack [format %.3f $worst] ns, total negative slack [format %.3f $total] ns"
}

# Stops the run on an untimed endpoint, a port without delay or an unclocked register. Scan data
# pins count only once stitching has connected them.
proc require_constrained {} {
    set report [report_file constraints.rpt]
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
        -generated_clocks -loops > $report
    set channel [open $report]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set faults {}
    foreach line $lines {
        set pin [string trim $line]
        if {[string match */SCD $pin]} {
            set term [[block_object] findITerm $pin]
            if {$term ne "NULL" && [$term getNet] eq "NULL"} continue
        }
        if {[string match Warning:* $line]} continue
        lappend faults $pin
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 20] \n]
        error "[llength $faults] pins or ports are untimed, see $report"
    }
}

# Stops the run on a cell whose supply pin is on no net, or on a supply net cut from the grid.
proc require_supplies {} {
    set loose {}
    foreach inst [[block_object] getInsts] {
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins are on no net, such as [lrange $loose 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file [report_file grid_$net.rpt]
    }
}

# Stops the run on a macro outside the core, off the manufacturing grid or over another macro.
proc require_legal_macros {} {
    set core [[block_object] getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [[block_object] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
        foreach other $boxes {
            lassign $other x1 y1 x2 y2 other_name
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                error "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    }
}
