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
