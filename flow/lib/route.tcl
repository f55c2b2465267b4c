source [file dirname [info script]]/common.tcl
read_stage 8_cts
source [file dirname [info script]]/backend.tcl
read_corners {slow fast}
read_built_constraints
read_shift_mode
set_routing_layers -signal $routing_layers -clock $routing_layers

# Metal2 and Metal3 give up more capacity to pin access and the grid's vias than the layers above.
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
proc adjust_layers {adjustments} {
    foreach {layer share} $adjustments { set_global_routing_layer_adjustment $layer $share }
}
adjust_layers $layer_adjustments

# DIODES AT THE SRAM INPUTS
# Only the inputs whose driver lies over 300 um from the pin: the long nets. On the netlist of commit
# e205bd7 this is 5 diodes in the full outline and 28 in the narrow one, and global-route overflow
# after repair was 9,117 and 9,543 (55 and 139 at full capacity). At 200 um, with a tighter tree,
# 248 diodes had left 18,546 (2,323) and a detailed route that did not converge (run 011).
set diode_distance 300.0
set diodes [add_sram_input_diodes sg13g2_antennanp $keepout_pin_edge $diode_distance]
puts "diodes at the SRAM inputs: $diodes"
detailed_placement

# REPEATERS ACROSS STRIPS
# A net with pins on both sides of strip M further than 300 um from the gutter gets a buffer in it.
set passage_least_width 50.0
set passage_reach 300.0
puts "repeaters across strips: [repeat_across_strips sg13g2_buf_8]"
detailed_placement

# GLOBAL ROUTE
set rules [assign_crosstalk_rules]
puts "crosstalk rules: [llength $rules] nets more, [llength [crosstalk_rule_nets]] with a rule in all"
# The nets with a rule are routed first, so that the router plans their room before the rest.
set ruled [lmap name [crosstalk_rule_nets] { [block_object] findNet $name }]
puts "nets routed first: [route_first $ruled 1.5]"
set congestion [report_file 9_route.congestion.rpt]
file delete -force $congestion
route_globally first -allow_congestion -congestion_report_file $congestion
lassign [global_route_overflow $congestion] overflow edges
puts "first global route: overflow $overflow on $edges gcell edges"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design {*}$design_margins
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
puts "cells at SRAM inputs joining their driver's fence: [join_sram_input_fences]"
puts "repeaters across strips after repair: [repeat_across_strips sg13g2_buf_8]"
detailed_placement
check_placement -verbose -report_file_name [report_file 9_route.placement.rpt]

# ANTENNAS
# Diodes go in on the global routes, before the detailed router fixes the wires' layers, with a
# margin below the rule's ratios for the detours that detailed routing adds.
set antenna_margin 20
file delete -force $congestion
route_globally antennas -allow_congestion -congestion_report_file $congestion
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement

# OVERFLOW
# Measured against the layers' full tracks, and against what the adjustments leave, by which the
# guides for detailed routing are made. The adjusted figure overstates: in the first routed runs
# about 7,000 of it left the detailed router without violations after ten passes.
set full_congestion [report_file 9_route.full_congestion.rpt]
file delete -force $full_congestion
adjust_layers {Metal2 0 Metal3 0 Metal4 0 Metal5 0}
route_globally full_capacity -allow_congestion -congestion_report_file $full_congestion
lassign [global_route_overflow $full_congestion] full_overflow full_edges
adjust_layers $layer_adjustments
file delete -force $congestion
route_globally guides -allow_congestion -congestion_report_file $congestion
lassign [global_route_overflow $congestion] overflow edges
estimate_parasitics -global_routing
report_timing_summary 9_route.global.timing
report_hold_summary 9_route.global.timing
set out [open [report_file 9_route.global.timing] a]
puts $out "overflow $overflow"
puts $out "overflow_edges $edges"
puts $out "full_capacity_overflow $full_overflow"
puts $out "full_capacity_overflow_edges $full_edges"
close $out
puts "global route overflow $overflow on $edges gcell edges, $full_overflow on $full_edges at full capacity"
report_rules_given_up 9_route.rules guides

# DETAILED ROUTE
# The router has a time limit. A route that leaves violations at its end stops the flow here, with
# the unfinished database beside the stage for a look at where it failed.
set route_seconds 1800
detailed_route -output_drc [report_file 9_route.drc.rpt] -droute_end_iter 64 -droute_time_limit $route_seconds
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file [report_file 9_route.antenna.rpt]]
set out [open [report_file 9_route.timing] w]
puts $out "router_violations $violations"
puts $out "antenna_violations $antennas"
close $out
puts "detailed route: $violations violations, $antennas antenna violations"
if {$violations > 0} {
    write_stage 9_route_unfinished
    error "detailed routing leaves $violations violations; see [report_file 9_route.drc.rpt]"
}
write_stage 9_route
