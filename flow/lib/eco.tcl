source [file dirname [info script]]/common.tcl
read_stage 9_route
source [file dirname [info script]]/backend.tcl
read_corners {slow fast}
read_built_constraints
read_shift_mode

# The routed database is written as it was read, and again only if a repair changes it, since
# extraction drops the router's patches.
write_stage 10_eco
set changed 0

# CHECK ON EXTRACTED WIRES
read_extracted 10_eco.before
set before [count_violations]
set out [open [report_file 10_eco.before] w]
dict for {check count} $before { puts $out "$check $count" }
close $out
puts "before the ECO: $before"

# REPAIR
# Rounds of repair on extracted wires, each routed again and undone if it loses. Hold keeps the
# flow's margin. The rounds' routing shares a time limit, so that a round that cannot close is
# given up rather than left running.
set eco_rounds 3
set eco_route_seconds 1200
if {[tcl::mathop::+ {*}[dict values $before]] > 0} {
    repair_on_extracted_wires $eco_rounds $hold_margin [list -ext_model_file $extraction_rules] \
        $design_margins [list -droute_time_limit $eco_route_seconds]
    set changed 1
    write_stage 10_eco
    read_extracted 10_eco.after
}

# LIMITS AT SIGN-OFF'S SPREAD
# The rounds above repair slew and load only where the nominal extraction breaks a limit. What the
# slow corner's extra capacitance still breaks is repaired on the spread parasitics, and routed
# incrementally.
set limits [count_violations]
if {[dict get $limits slew] + [dict get $limits capacitance] + [dict get $limits fanout] > 0} {
    global_route -start_incremental
    repair_design {*}$design_margins
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [report_file 10_eco.drc.rpt] -droute_end_iter 64 \
        -droute_time_limit $eco_route_seconds
    set changed 1
    write_stage 10_eco
    read_extracted 10_eco.limits
}

set after [count_violations]
set out [open [report_file 10_eco.timing] w]
dict for {check count} $after { puts $out "$check $count" }
puts $out "changed $changed"
close $out
report_timing_summary 10_eco.slack
report_hold_summary 10_eco.slack
puts "after the ECO: $after"
