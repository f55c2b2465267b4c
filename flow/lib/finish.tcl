source [file dirname [info script]]/common.tcl
read_stage 10_eco
source [file dirname [info script]]/backend.tcl
read_corners {slow fast}
read_built_constraints

# ANTENNAS
# Nets that the ECO routed anew can break the rule again: they get diodes or bridges and are routed
# once more.
set antennas [check_antennas -report_file [report_file 11_finish.antenna_before.rpt]]
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    detailed_route -output_drc [report_file 11_finish.drc_antenna.rpt]
}

# FILL
# Plain fill only: decap cells break the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# CHECKS
# Markers that the router's checker still finds are mended where they stand.
check_placement -verbose -report_file_name [report_file 11_finish.placement.rpt]
detailed_route -check_only -output_drc [report_file 11_finish.drc.rpt]
set violations [detailed_route_num_drvs]
if {$violations > 0} { set violations [mend_route_markers] }
set antennas [check_antennas -report_file [report_file 11_finish.antenna.rpt]]
set wiring [count_wiring_faults]
require_supplies
require_legal_macros

set out [open [report_file 11_finish.checks] w]
puts $out "router_violations $violations"
puts $out "antenna_violations $antennas"
puts $out "wiring_faults $wiring"
close $out
puts "finish: $violations router violations, $antennas antenna violations, $wiring wiring faults"

# OUTPUTS
write_stage 11_finish
set final [report_file final]
file mkdir $final
write_db $final/$design_top.odb
write_def $final/$design_top.def
write_verilog $final/$design_top.v

# The final netlist for the equivalence check, with the scan outputs taken off as at placement,
# since the RTL ties them low.
foreach chain {0 1 2 3 4 5 6 7} {
    odb::dbBTerm_destroy [[block_object] findBTerm "scan_out\[$chain\]"]
}
write_verilog $final/$design_top.functional.v

# FRESH GLOBAL ROUTE
# The final placement routed globally afresh, as the routing stage measures it before detailed
# routing, at the layers' full capacity and with their adjustments, since the ECO stage routes again
# what it changes, with the nets that have a rule routed first. The rules that this route gives up
# are listed, not followed by any router.
# Nothing is written after this.
foreach net [[block_object] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal $routing_layers -clock $routing_layers
route_first [lmap name [crosstalk_rule_nets] { [block_object] findNet $name }] 1.5
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer 0 }
set full_congestion [report_file 11_finish.full_congestion.rpt]
file delete -force $full_congestion
route_globally fresh_full_capacity -allow_congestion -congestion_report_file $full_congestion
lassign [global_route_overflow $full_congestion] full_overflow full_edges
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set congestion [report_file 11_finish.congestion.rpt]
file delete -force $congestion
route_globally fresh -allow_congestion -congestion_report_file $congestion
lassign [global_route_overflow $congestion] overflow edges
set out [open [report_file 11_finish.global.timing] w]
puts $out "overflow $overflow"
puts $out "overflow_edges $edges"
puts $out "full_capacity_overflow $full_overflow"
puts $out "full_capacity_overflow_edges $full_edges"
close $out
report_rules_given_up 11_finish.rules {}
puts "fresh global route of the final placement: overflow $overflow on $edges gcell edges, $full_overflow on $full_edges at full capacity"
