set layout $::env(INSERTION_DEF)
set corner $::env(INSERTION_CORNER)
set folder $::env(INSERTION_DIR)
set limit $::env(INSERTION_LIMIT_NS)
source [file dirname [info script]]/corner_session.tcl

set srams [lsearch -all -inline -exact \
    [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] $sram_master]
if {[llength $srams] != 12} {
    error "found [llength $srams] SRAMs of $sram_master in $layout, the block has 12"
}

# PARASITICS AND CONSTRAINTS
set scaled [extract_corner]
read_spef $scaled
file delete $scaled
read_built_constraints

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
