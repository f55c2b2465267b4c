source [file dirname [info script]]/common.tcl
read_stage 3_grid
read_constraints
require_constrained
set_routing_layers -signal $routing_layers

# Every region holds its own cells; the rest spread over what the regions leave.
global_placement -timing_driven -routability_driven -density $place_density -random_seed 1

# Slew, capacitance and fanout repair on the placed wires, which timing-driven placement leaves to
# this step.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_timing_summary 4_global.timing
write_stage 4_global
