# ECO TOOL STEPS
# The place-and-route tool's own options that the ECO scripts use, as procedures, beside those of
# tools/layout.tcl, which the released flow reads.

# Hold repair of the ends under the margin alone, moving no placed cell: the repair otherwise also
# pads ends that meet hold narrowly and moves cells off sagging rails.
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves
}
