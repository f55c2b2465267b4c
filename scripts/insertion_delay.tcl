set repository [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set layout $::env(INSERTION_DEF)
set corner $::env(INSERTION_CORNER)
set folder $::env(INSERTION_DIR)
set limit $::env(INSERTION_LIMIT_NS)
file mkdir $folder

# CORNER
# Cell view, SRAM view and the factor on the extracted capacitance that sign-off applies to the
# kit's nominal rules.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1.0}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $corner_views $corner]} {
    error "corner $corner is none of [dict keys $corner_views]"
}
lassign [dict get $corner_views $corner] cell_view sram_view capacitance_scale

# LIBRARIES
read_liberty $platform/lib/$cell_view.lib

# The SRAM view gives the read data's capacitance limit in farads under a pF unit, so a copy with
# the kit's 0.064 pF is read, as in the flow.
set channel [open $platform/lib/${sram_master}_$sram_view.lib]
set text [read $channel]
close $channel
regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\10.064} text
set sram_liberty $folder/${sram_master}_$sram_view.lib
set channel [open $sram_liberty w]
puts -nonewline $channel $text
close $channel
read_liberty $sram_liberty

# LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
if {![file exists $layout]} { error "no layout at $layout" }
read_def $layout

set srams [lsearch -all -inline -exact \
    [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] $sram_master]
if {[llength $srams] != 12} {
    error "found [llength $srams] SRAMs of $sram_master in $layout, the block has 12"
}

# EXTRACTION
# Cut resistances as sign-off sets them before it extracts.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $folder/$corner.nominal.spef
write_spef $nominal
set channel [open $nominal]
set text [read $channel]
close $channel
if {[string first "*C_UNIT 1 PF" $text] < 0} { error "$nominal gives no capacitance unit of 1 PF to scale" }
set scaled $folder/$corner.spef
set channel [open $scaled w]
puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $capacitance_scale PF"] $text]
close $channel
unset text
read_spef $scaled
file delete $nominal $scaled

# CONSTRAINTS
# With the tree marked as built, the constraints take their port budgets from the mean arrival.
set ::clock_tree_built 1
tee -variable messages "read_sdc $repository/constraints/bdu_func.sdc"
foreach line [split $messages \n] {
    if {[regexp {^\[WARNING STA-\d+\].*(not found|does nothing)} $line]} {
        error "a constraint matches nothing: $line"
    }
}
set_propagated_clock [all_clocks]

# ARRIVALS
# Late arrival of the rising clk edge at every register and SRAM clock pin. Every register must be
# reached by clk or ring_clk.
set arrivals {}
set registers 0
set sram_pins 0
set middle_sum 0.0
set unreached {}
set listing [open $folder/$corner.arrivals w]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        dict set arrivals $name $late
        puts $listing "$name $early $late"
        if {[get_property [$pin instance] ref_name] eq $sram_master} {
            incr sram_pins
        } else {
            incr registers
            set middle_sum [expr {$middle_sum + ($early + $late) / 2.0}]
        }
    } elseif {![regexp {\(ring_clk \^\) r -?[\d.]+:-?[\d.]+} $text]} {
        lappend unreached $name
    }
}
close $listing
if {[llength $unreached]} {
    error "[llength $unreached] clock pins have no clock arrival, such as [lrange $unreached 0 4]"
}
if {$sram_pins != 12} {
    error "clk reaches $sram_pins SRAM clock pins, the block has 12"
}
# The block holds 13,115 registers, of which the ring's 264 are on ring_clk.
if {$registers < 12000} {
    error "clk reaches only $registers register clock pins"
}

# FIGURES
set ranked [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] latest_pin latest
set register_mean [expr {$middle_sum / $registers}]
set over 0
dict for {name time} $arrivals {
    if {$time > $limit} { incr over }
}
set report [open $folder/$corner.txt w]
puts $report "corner $corner"
puts $report "register_pins $registers"
puts $report "sram_pins $sram_pins"
puts $report "earliest_ns [format %.3f $earliest]"
puts $report "earliest_pin $earliest_pin"
puts $report "latest_ns [format %.3f $latest]"
puts $report "latest_pin $latest_pin"
# Midway between early and late over the registers, the mean that sign-off reports as clock arrival
puts $report "register_mean_ns [format %.3f $register_mean]"
puts $report "limit_ns $limit"
puts $report "pins_over_limit $over"
close $report
puts [format "insertion delay at %s: latest %.3f ns (%s), earliest %.3f ns (%s), register mean %.3f ns, %d register and %d SRAM clock pins, %d over %s ns" \
    $corner $latest $latest_pin $earliest $earliest_pin $register_mean $registers $sram_pins $over $limit]

# Only the slow corner is held to the limit.
if {$corner eq "slow" && $latest > $limit} {
    puts "insertion delay over the limit: [format %.3f $latest] ns against $limit ns"
    exit 1
}
