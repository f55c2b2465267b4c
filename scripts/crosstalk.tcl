set layout $::env(CROSSTALK_DEF)
set corner $::env(CROSSTALK_CORNER)
set folder $::env(CROSSTALK_DIR)
source [file dirname [info script]]/corner_session.tcl
set channel [open $folder/$corner.liberty w]
puts $channel $cell_liberty
close $channel

# NET CLASSES
# Registers, clock gates and SRAMs end a trace. Every other master must be one that the trace knows
# to be combinational, so that a new kind of cell stops the check rather than slipping through it.
proc is_sequential {master} {
    return [regexp {^(sg13g2_(s?dfrbpq?|s?dfbbpq?|dllrq|dlhq|dlhrq|dllr|slgcp|lgcp)_\d+|RM_IHPSG13_.*)$} $master]
}
proc is_combinational {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate4sd\d|and\d|nand\d|nand\db|or\d|nor\d|nor\db|xor\d|xnor\d|a\d+o|a\d+oi|o\d+ai|mux\d|mux\d+)_\d+$} $master]
}
proc is_passive {master} {
    return [regexp {^sg13g2_(fill_\d+|decap_\d+|antennanp|tiehi|tielo)$} $master]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_sequential $master] && ![is_combinational $master] && ![is_passive $master]} {
        error "cell [$inst getName] of master $master is of no kind that the trace knows"
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# Clock nets: forward from the clock ports through every combinational cell and through the clock
# gates' clock pins, up to register, SRAM and clock gate pins.
set class {}
foreach port {clk ring_clk} {
    set front [list [[$block findBTerm $port] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $class [$net getName]]} continue
        dict set class [$net getName] clock
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_combinational $master] || ([regexp {slgcp|lgcp} $master] && $pin eq "CLK")} {
                set next [output_net $inst]
                if {$next ne ""} { lappend front $next }
            }
        }
    }
}

# Reset nets: backward from every asynchronous set and reset pin through combinational cells, up to
# a port or a register's output. The two synchronized resets' trees are what reaches back to rst_n
# or ring_rst_n; ties that hold the reset of a register without one are counted apart.
set reset_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[regexp {^(RESET_B|SET_B)$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend reset_pins $iterm
        }
    }
}
set seen {}
set front [lsort -unique [lmap iterm $reset_pins { $iterm getNet }]]
set reset_nets {}
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend reset_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_combinational [[$inst getMaster] getName]]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend front [$input getNet] }
        }
    }
}
# A net of the trace belongs to a reset tree when its own cone reaches a reset port.
proc reaches_reset_port {net memo_name} {
    upvar #0 $memo_name memo
    set name [$net getName]
    if {[dict exists $memo $name]} { return [dict get $memo $name] }
    dict set memo $name 0
    set result 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n ring_rst_n}} { set result 1 }
    }
    foreach iterm [$net getITerms] {
        if {$result || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_combinational $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" \
                        && [reaches_reset_port [$input getNet] $memo_name]} { set result 1 }
            }
        } elseif {[is_sequential $master]} {
            # A synchronizer's stages take their reset from the port.
            foreach input [$inst getITerms] {
                if {[[$input getMTerm] getName] in {RESET_B SET_B} && [$input getNet] ne "NULL" \
                        && [reaches_reset_port [$input getNet] $memo_name]} { set result 1 }
            }
        }
    }
    dict set memo $name $result
    return $result
}
set ::reset_memo {}
set left {}
foreach net $reset_nets {
    if {[dict exists $class [$net getName]]} continue
    if {[reaches_reset_port $net ::reset_memo]} {
        dict set class [$net getName] reset
    } else {
        lappend left $net
    }
}

# Test-control nets: forward from scan_en and test_mode through combinational cells, up to the
# clock gates' test enables, the scan multiplexers and any other register or SRAM pin. Nets already
# in a reset tree (the bypass of the synchronizers) stay there.
foreach port {scan_en test_mode} {
    set front [list [[$block findBTerm $port] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $class [$net getName]]} continue
        dict set class [$net getName] test
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_combinational [[$inst getMaster] getName]]} {
                set next [output_net $inst]
                if {$next ne ""} { lappend front $next }
            }
        }
    }
}

# What else reaches a reset pin must be a tie or a test-control net (the bypass multiplexers' select).
set ties 0
set other_sources {}
foreach net $left {
    if {[dict exists $class [$net getName]]} continue
    set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
    }]
    if {[regexp {^sg13g2_tie(hi|lo)$} [lindex $drivers 0]]} { incr ties } else { lappend other_sources [$net getName] }
}

# NET LIST
# One line a net with its class, driver and receivers.
set listing [open $folder/$corner.nets w]
set counts {}
dict for {name kind} $class {
    set net [$block findNet $name]
    dict incr counts $kind
    set driver {}
    set receivers {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [list port [$bterm getName] port]
        } else {
            lappend receivers [list [$bterm getName] port]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_passive $master] && ![regexp {tie} $master]} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set driver [list cell [$inst getName]/$pin $master]
        } elseif {[$iterm isInputSignal]} {
            lappend receivers [list [$inst getName]/$pin $master]
        }
    }
    if {$driver eq {}} { error "net $name has no driver" }
    puts $listing [list net $kind $name {*}$driver $receivers]
}
close $listing
puts "crosstalk nets at $corner: [dict get $counts clock] clock, [dict get $counts reset] reset, [dict get $counts test] test; $ties tie nets and [llength $other_sources] other nets at reset pins left out"
if {[llength $other_sources]} {
    error "reset pins reached from neither a reset port nor a tie: [lrange $other_sources 0 9]"
}

# EXTRACTION
set scaled [extract_corner]

# AGGRESSORS
# The nets that couple to the listed ones, found in their SPEF sections.
set aggressors [exec python3 $repository/scripts/crosstalk.py aggressors $scaled $folder/$corner.nets]

# CONSTRAINTS
read_built_constraints

# Edges of the aggressors and of the clock nets: each driver's least and greatest slew over both
# edges.
read_spef $scaled
set clock_names {}
set channel [open $folder/$corner.nets]
foreach line [split [read $channel] \n] {
    if {[lindex $line 1] eq "clock"} { lappend clock_names [lindex $line 2] }
}
close $channel
set listing [open $folder/$corner.slews w]
foreach name [concat $aggressors $clock_names] {
    # The parasitics give names without escapes; the database escapes bus brackets.
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "net $name is not in the layout" }
    set slews {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slews [list [expr {min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}] \
            [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [get_ports [$bterm getName]]
            set slews [list [expr {min([get_property $port slew_min_rise], [get_property $port slew_min_fall])}] \
                [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]]
        }
    }
    if {$slews eq {}} { set slews {none none} }
    puts $listing [list $name {*}$slews]
}
close $listing

# CLOCK DELTA DELAY
# Arrivals at the clock pins with couplings as grounded capacitance (as sign-off times), and with
# each clock net's couplings to switching nets scaled for a neighbour switching against the clock
# edge and with it. The differences bound the delay that crosstalk adds to and takes from each
# clock path.
proc clock_arrivals {} {
    set result {}
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        if {[regexp {\((ring_clk|clk) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
            dict set result [get_full_name $pin] [list $clock $early $late]
        }
    }
    return $result
}
set nominal_arrivals [clock_arrivals]
# The timer scales all couplings alike, so the copies are written apart.
foreach {side name} {late doubled early quiet} {
    set copy $folder/$corner.$name.spef
    exec python3 $repository/scripts/crosstalk.py rescale $scaled $folder/$corner.nets \
        $folder/$corner.slews $copy --side $side
    read_spef $copy
    set ${name}_arrivals [clock_arrivals]
    file delete $copy
}
set listing [open $folder/$corner.clock w]
dict for {pin arrival} $nominal_arrivals {
    lassign $arrival clock early late
    puts $listing [list $pin $clock $early $late [lindex [dict get $doubled_arrivals $pin] 2] \
        [lindex [dict get $quiet_arrivals $pin] 1]]
}
close $listing
puts "crosstalk data at $corner written to $folder"
