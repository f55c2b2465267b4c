source [file dirname [info script]]/common.tcl
set final [report_file final]
read_db $final/$design_top.odb
source [file dirname [info script]]/backend.tcl

# Each corner's views come from a session of their own: with several corners loaded, a timing
# model takes the slow clock-to-output at the fast corner too.
set corner $::env(FLOW_CORNER)
read_corners [list $corner]
set views $::env(FLOW_VIEWS)
set work $::env(FLOW_WORK)
file mkdir $views $work

# The views leave out the driving cells, because a timing model would count the clock port's
# driver into every arc and the top drives the ports with cells of its own.
proc model_constraints {source copy} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    regsub -all -line {^set_driving_cell .*$} $text {} text
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

# CONSTRAINTS
# The functional constraints behind the built tree.
set ::clock_tree_built 1
read_sdc [model_constraints $flow_root/constraints/bdu_func.sdc $work/${design_top}_model.sdc]
source $flow_root/flow/$block/clock.tcl
set_propagated_clock [all_clocks]

# PARASITICS AND TIMING MODEL
# One extraction with the kit's nominal rules, its capacitance scaled for the corner as sign-off
# scales it. Resistance stays nominal, as in sign-off's parasitics.
extract_parasitics -ext_model_file $extraction_rules
# The corners' sessions run side by side, so each writes its own copy.
set nominal $work/$design_top.$corner.nominal.spef
write_spef $nominal
set channel [open $nominal]
set text [read $channel]
close $channel
file delete $nominal
if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "the extracted parasitics carry no *C_UNIT 1 PF line to scale"
}
set scale [lindex [dict get $corner_views $corner] 2]
set spef $views/$design_top.$corner.spef
set channel [open $spef w]
puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
close $channel
read_spef -corner $corner $spef
write_timing_model -scene $corner -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib

# ABSTRACT, CONSTRAINTS AND NETLIST
# These do not depend on the corner; the slow session writes them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
    write_sdc -mode func -map_hpins $views/${design_top}_func.sdc
    write_verilog $views/$design_top.v

    set_mode shift
    read_sdc [model_constraints $flow_root/constraints/bdu_shift.sdc $work/${design_top}_shift.sdc]
    source $flow_root/flow/$block/clock.tcl
    set_propagated_clock [all_clocks]
    write_sdc -mode shift -map_hpins $views/${design_top}_shift.sdc
}
