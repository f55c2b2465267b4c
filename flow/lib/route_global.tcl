source [file dirname [info script]]/common.tcl
read_stage 6_detail
read_constraints

# Metal2 and Metal3 give up more capacity to pin access and the grid's vias than the layers above.
set_routing_layers -signal $routing_layers -clock $routing_layers
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Overflow is the sum, over the congested gcell edges of the report, of usage beyond capacity.
set congestion [report_file 7_route.congestion.rpt]
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion
set overflow 0
set edges 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    foreach line [split [read $channel] \n] {
        if {[regexp {congestion:(\d+)} $line -> excess]} {
            incr overflow $excess
            incr edges
        }
    }
    close $channel
}
puts "global route overflow $overflow on $edges gcell edges"

# Setup repair on the routed estimates, sizing and buffering only, with the routes of the nets it
# touches redone.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_gate_cloning
detailed_placement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_timing_summary 7_route.timing
set out [open [report_file 7_route.timing] a]
puts $out "overflow $overflow"
puts $out "overflow_edges $edges"
close $out
write_stage 7_route
