source [file dirname [info script]]/common.tcl
read_stage 5_stitch
read_constraints
require_constrained

# Setup repair on the placed wires, before the cells are legalized. It sizes and buffers only, and
# leaves the logic and its pins as synthesis built them, which keeps the equivalence proof short.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file 6_detail.placement.rpt]

global_connect
require_supplies
require_legal_macros

estimate_parasitics -placement
report_timing_summary 6_detail.timing
write_stage 6_detail

# Netlists of the placed block: as built, and for the equivalence check with the scan outputs taken
# off, since the RTL ties them low until the chains exist.
write_verilog [report_file 6_detail.v]
foreach chain {0 1 2 3 4 5 6 7} {
    set port [[block_object] findBTerm "scan_out\[$chain\]"]
    odb::dbBTerm_destroy $port
}
write_verilog [report_file 6_detail.functional.v]
