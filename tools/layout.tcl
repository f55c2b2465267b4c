# LAYOUT TOOL STEPS
# The place-and-route tool's own commands and options, which OpenROAD lacks, stand here as
# procedures. The layout scripts in flow/lib call these procedures and otherwise use OpenROAD's
# commands, so that they name no tool of their own. common.tcl sources this file.

# REGISTER TREE
# laypnr's builder bounds skew, aims at a slew on the register clock pins and limits it there
# (-max_sink_slew, aimed at 9/10 of the limit once extraction rules are set).
proc build_register_tree {} {
    clock_tree_synthesis -sink_clustering_size $::clock_cluster_size \
        -distance_between_buffers $::clock_buffer_distance \
        -max_skew $::clock_max_skew -useful_skew 0 \
        -max_slew $::clock_slew_aim -max_sink_slew $::clock_sink_slew
}

# MACRO BRANCH
# The tree on the SRAM clock net alone, with the same aims.
proc build_macro_tree {net_name} {
    clock_tree_synthesis -clk_nets $net_name -sink_clustering_size $::clock_cluster_size \
        -distance_between_buffers $::clock_buffer_distance \
        -max_slew $::clock_slew_aim -max_sink_slew $::clock_sink_slew
}

# ROUTED REPAIR
# Rounds of repair on extracted wires, each routed again and undone if it loses.
proc repair_on_extracted_wires {rounds hold_margin extraction_args design_args route_args} {
    repair_routed_timing -rounds $rounds -hold_margin $hold_margin \
        -extract_args $extraction_args -design_args $design_args -route_args $route_args
}

# Markers that the router's checker still finds, mended where they stand; returns those left.
proc mend_route_markers {} {
    return [finish_route]
}

# Open, shorted or dangling wires; returns their number.
proc count_wiring_faults {} {
    return [check_wiring]
}

# STREAM OUT
proc write_layout_gds {tech cells empty_parts file} {
    write_gds -tech $tech -cells $cells -allow_empty $empty_parts $file
}

# ROUTING PRIORITY
# Nets that the global router routes first and gives way last, through an upper bound on their
# length; returns how many.
proc route_first {nets stretch} {
    set count 0
    foreach net $nets {
        set length [expr {$stretch * [microns [net_span $net]] + 100.0}]
        set_net_routing -max_length [format %.0f $length] [get_nets [$net getName]]
        incr count
    }
    return $count
}

# HOLD MISSES
# Hold repair of the ends under the margin alone, moving no placed cell: the repair otherwise also
# pads ends that meet hold narrowly and moves cells off sagging rails.
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves
}

# GLOBAL ROUTE MESSAGES
# What a global route printed, as the caller captured it: whether the tool's closing line of the
# command is there (else the capture failed), the nets whose rule the router gave up to ease
# congestion, and whether the congestion report holds an earlier route's markers.
proc read_global_route_messages {text} {
    set given_up {}
    foreach line [split $text \n] {
        if {[regexp {GRT-0273\].*net: (\S+)} $line -> name]} { lappend given_up $name }
    }
    return [dict create \
        read [regexp {LPN-0001\] global_route} $text] \
        given_up [lsort -unique $given_up] \
        stale_markers [regexp {GRT-1279} $text]]
}
