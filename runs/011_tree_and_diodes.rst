Run 011: clock tree and SRAM diodes, tried at global route
==========================================================

Run 010 failed sign-off on the clock slew at the typical corner, the skew of port registers, one
antenna ratio at an SRAM pin in each outline and the SRAM clock slew of bank 1 in the narrow
outline. These runs tried fixes for all four from the detailed placement of the same netlist and
were judged at global route, after the repair on global routes. Two went on to detailed routing
and were stopped there. Runs were at four threads or fewer, side by side; the flow's own runs at
eight.

Register tree
-------------

The builder reads a skew bound under 1 as a share of the period. The bound of 0.3 that run 010
gave as nanoseconds allowed 3.3 ns, and the builder kept its own balance of 547 ps across the
registers at the slow corner (placement estimates, full outline). Any share of 3% or less gave its
tightest tree, 389 ps, with the latest register 0.2 ns earlier and 9% more clock wire.

Arrivals of clk at the registers after the repairs of the clock tree stage, slow corner, on
estimates, and global-route overflow after the repair on global routes (adjusted / full tracks):

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock cells held
     - bdu mean / latest (ns)
     - bdu overflow
     - narrow mean / latest (ns)
     - narrow overflow
   * - share 0.01, aim 0.12 ns, limit 0.15 ns
     - yes
     - 2.821 / 3.098
     - 12,604 / 377
     - 2.449 / 3.056
     - 26,781 at the first route
   * - share 0.01, aim 0.12 ns, limit 0.15 ns
     - no
     - 2.824 / 3.642
     - 11,260 / 572
     - 2.441 / 3.203
     - 13,673 / 1,047
   * - share 0.3, aim 0.15 ns
     - yes
     - 3.030 / 3.312
     - 10,346 / 49
     - 3.022 / 3.420
     - 11,142 / 956
   * - share 0.3, aim 0.15 ns
     - no
     - 3.026 / 3.320
     - 6,741 / 74
     - 3.018 / 3.402
     - 9,609 / 88
   * - share 0.3, aim and limit 0.15 ns
     - no
     - 2.615 / 3.320
     - 9,563 / 41
     - 2.715 / 3.230
     - 14,104 / 538

All rows have a buffer at each far clock gate output and one at each SRAM clock pin, and no SRAM
diodes. With the tight tree in the narrow outline, the latest register was 1.2 ns after the mean:
the report unit's data gate (one size only) drove 0.12 pF at a slew of 0.76 ns, and the repair's
legalization had pushed a tree buffer 275 um aside in channel B, leaving a one-size buffer driving
0.1 pF. Buffering the gate's output and holding the tree's cells in place brought that register to
0.38 ns after the mean, but held cells crowd channel B. The tight tree, the hard slew limit and the
held cells each cost routability in one outline or the other; the free tree without held cells
routed best in both and keeps the latest register 0.3 to 0.4 ns after the mean.

SRAM diodes
-----------

A diode beside each of the 3,456 SRAM inputs crowded the pin edges: overflow after repair rose to
42,172 (14,633 at full capacity) and setup on global routes to -7.1 ns, and the run was stopped. On
that clock tree, 1,837 SRAM inputs have their driver within 50 um, 248 over 200 um and 114 over
250 um. With diodes over 250 um the full outline routed with no violation, but the narrow outline's
detailed router still had 9,547 violations at its twelfth pass and was stopped (overflow 21,424 /
3,829). On the netlist of commit e205bd7 and the free tree, diodes over 300 um (5 and 28) gave
9,117 / 55 and 9,543 / 139.

Decision
--------

The free tree (share 0.3, aim 0.15 ns), a buffer at each clock gate output that reaches over 50 um,
a buffer at each SRAM clock pin and diodes at SRAM inputs whose driver lies over 300 um away, in
commit f5780ea. The register clock slew at the typical corner and the port skew are judged by the
sign-off of run 012.
