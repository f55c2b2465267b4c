source [file dirname [info script]]/common.tcl
read_stage 4_global
read_constraints

set block [block_object]

# CLOCK DOMAINS
# A register's domain is the clock port that its clock pin traces back to, through clock gates
# and buffers, so that a gated clock belongs to its master.
proc driver_of {net} {
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
    return ""
}
proc clock_port {net} {
    while 1 {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            *gcp* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
            default { error "clock of [$inst getName] comes from an unknown cell" }
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set domain {}
foreach flop $flops {
    dict set domain $flop [clock_port [[$flop findITerm CLK] getNet]]
}

# UNITS
# A register whose output feeds nothing but the data pin of one register of its own domain, under
# the same parent instance, is chained right into it. Synchronizer stages are such pairs, so no chain
# ends on a first stage and a first stage feeds only its second.
proc parent_of {inst} {
    set name [string map {\\ ""} [$inst getName]]
    return [string range $name 0 [string last . $name]]
}
set next {}
set has_previous {}
foreach flop $flops {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set target [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain $target]} continue
    if {[dict get $domain $target] ne [dict get $domain $flop] || [dict exists $has_previous $target]} continue
    if {[parent_of $target] ne [parent_of $flop]} continue
    dict set next $flop $target
    dict set has_previous $target 1
}
set units {}
foreach flop $flops {
    if {[dict exists $has_previous $flop]} continue
    set unit [list $flop]
    while {[dict exists $next [lindex $unit end]]} { lappend unit [dict get $next [lindex $unit end]] }
    lappend units $unit
}

# ORDER
# Units follow a serpentine over bands of the core, south to north, each band alternately west to
# east and back, so that neighbours in a chain stand close.
set band [dbu $scan_band_height]
proc serpentine_key {unit} {
    set location [[lindex $unit 0] getLocation]
    set row [expr {[lindex $location 1] / $::band}]
    set x [lindex $location 0]
    if {$row % 2} { set x [expr {-$x}] }
    return [list $row $x]
}
set chains_of_port {clk {0 1 2 3 4 5 6} ring_clk {7}}
foreach {port chains} $chains_of_port {
    set keyed {}
    foreach unit $units {
        if {[dict get $domain [lindex $unit 0]] ne $port} continue
        lappend keyed [list {*}[serpentine_key $unit] $unit]
    }
    set ordered [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $entry 2 }]
    set total [tcl::mathop::+ 0 {*}[lmap unit $ordered { llength $unit }]]
    set share [expr {double($total) / [llength $chains]}]
    set members {}
    set count 0
    foreach unit $ordered {
        set chain [lindex $chains [expr {min(int($count / $share), [llength $chains] - 1)}]]
        dict lappend members $chain {*}$unit
        incr count [llength $unit]
    }
    dict for {chain list} $members { set chain_members($chain) $list }
}

# STITCHING
# Each chain runs from scan_in[k] through its registers' scan data pins to scan_out[k], which
# leaves its RTL tie for the last register's output.
proc port_net {name} {
    set port [$::block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}
proc output_net {flop} {
    set term [$flop findITerm Q]
    if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $::block "[$flop getName]_scan"]
    }
    return [$term getNet]
}
set report [open [report_file scan_chains.rpt] w]
foreach chain [lsort -integer [array names chain_members]] {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $chain_members($chain) {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach term [$tied getITerms] {
            set inst [$term getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }
    $out connect $previous
    puts $report "chain $chain [dict get $domain [lindex $chain_members($chain) 0]] [llength $chain_members($chain)]"
}
close $report

# SCAN ENABLE TREE
# Case analysis holds scan_en in the functional constraints, so the repair below would take it for
# a constant; it is lifted here to have the tree built like any other net.
unset_case_analysis [get_ports scan_en]
repair_design
estimate_parasitics -placement
write_stage 5_stitch
