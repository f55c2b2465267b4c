# ECO
# The ECO stage on the routed database: the crosstalk nets left over, repair on extracted wires, clock
# pins far from their leaf, the spread pass, then the end rounds; after them the library mends the
# quiet nets' weak drivers. The steps are the library's (flow/lib/eco.tcl).
# CROSSTALK NETS LEFT OVER
# The crosstalk rules and designed trees of the clock tree and routing stages leave few nets near
# the budget; those that the routed database's check lists are mended first, and the repairs below
# see their new sizes and wires.
eco_crosstalk_nets $::env(FLOW_CROSSTALK_NETS) 15.0 1200

set before [eco_check]

# REPAIR ROUNDS
eco_repair_rounds $before 3 1200

# CLOCK PINS FAR FROM THEIR LEAF
# Before the spread pass, which sizes clock drivers and repairs hold behind them.
eco_clock_far_sinks 0.2 1200

# SPREAD PASS
# The late aim leaves the specification's insertion delay limit 0.15 ns for the routes that the
# later passes change. Hold is repaired here with a small margin: with the flow's margin, the first
# run of this pass put 2,014 hold buffers on the full outline, and the router then left 187
# violations; with none, the narrow outline's A_DIN[8] of bank 11 read 5 ps here and -1.7 ps at
# sign-off (run 017).
set late_clock_aim [expr {$clock_insertion_limit - 0.15}]
set eco_hold_margin 0.015
eco_spread_pass 0.2 $late_clock_aim $eco_hold_margin 1200

# END ROUNDS
# Hold into the SRAMs at the fast corner, which sign-off reads a few picoseconds below the flow, can
# end under the spread pass's margin: in the first run with the late clock sizing, bank 8's A_DIN[18]
# of the full outline read 4 ps here and -1.5 ps at sign-off.
eco_end_rounds 3 sg13g2_buf_8 $eco_hold_margin 1200
