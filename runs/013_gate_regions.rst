Run 013: clock gates by region, reset and test trees, tried at the tree stage
============================================================================

The sign-off of run 012 read the mean clk arrival at 3.01 ns, and the insertion check of the final
layouts found the latest register at 3.731 ns (bdu) and 3.821 ns (bdu_narrow). The whole register
tree was late: the earliest register arrived at 2.983 ns. These runs tried the tree stage alone
from run 012's detailed placement (netlist of commit e205bd7), with the flow's scripts copied into
a folder of their own, at eight threads, two side by side. Global routes of some of them were run
on their own, without the repair on global routes or the diodes at the SRAM inputs, at four
threads.

Cause
-----

The latest path of run 012 at the slow corner, from the sign-off parasitics, ran through 8 levels
of the register tree to the sequencer's entry gate (1.58 ns), the gate and its output buffer
(0.33 ns) and then 7 more levels behind the gate (1.6 ns). Synthesis gives each enable one gate,
and the 38 registers of ``u_seq.g_entry[3]`` lay along 2.8 mm of channel B, so the builder's tree
behind that gate was an H-tree over the channel. The builder balances every other branch against
such gated branches, which is why even the free registers arrived at 3 ns. Of the 131 clock gates,
44 fed registers spread over more than 500 um.

Fix
---

Each gate's registers are split into regions no wider or taller than ``gate_region``, every region
gets a copy of the gate with the same enable and test enable, and each gate stands at the middle of
its registers. The register tree's buffers may stand up to ``clock_buffer_distance`` apart, since
at the slow corner a buffer costs about 0.2 ns and 1 mm of clock wire much less.

Latest and mean clk arrival at the registers on estimates at the slow corner, with the 5% derate,
after the clock-driver sizing and after the stage's timing repair, with setup and fast-corner hold
at the end of the stage and the SRAM branch's advance over the bank registers (slow / fast):

.. list-table::
   :header-rows: 1

   * - Variant
     - Gate copies
     - Latest, sized / repaired (ns)
     - Mean (ns)
     - Setup / hold fast (ns)
     - SRAM advance (ns)
     - First global route, adjusted (full)
   * - run 012 (no copies, 800 um)
     - 0
     - 3.320
     - about 3.0
     -
     -
     -
   * - regions 400 um, 800 um
     - 181
     - 2.985 / 3.009
     - 2.642
     - 1.432 / 0.100
     - 1.384 / 0.520
     - 6,700
   * - regions 200 um, 800 um
     - 446
     - 2.731 / 2.750
     - 2.444
     - 1.747 / 0.100
     - 1.168 / 0.436
     -
   * - regions 200 um, 1,400 um
     - 446
     - 2.437 / 2.506
     - 2.182
     - 1.519 / 0.100
     - 0.937 / 0.373
     - 6,326
   * - same, with reset, scan_en and test-enable trees
     - 446
     - 2.505 / 2.594
     - 2.202
     - 1.404 / 0.100
     - 0.984 / 0.410
     - 10,534
   * - same, tree buffers at a load
     - 446
     - 2.529 / 2.547
     - 2.181
     - 1.440 / 0.083
     - 0.965 / 0.404
     - 10,181
   * - same, without the scan_en tree
     - 446
     - 2.622 / 2.625
     - 2.405
     - 1.629 / 0.098
     - 1.154 / 0.419
     - 7,495

The narrow outline with regions of 200 um and 1,400 um gave 2.443 / 2.472 ns with all three trees,
2.579 / 2.687 ns without the scan_en tree and 2.559 / 2.562 ns without any tree (376 gate copies).
The same settings give different trees from run to run of the builder by up to 0.1 ns.

Reset and test trees
--------------------

Repair had built the synchronized reset of the narrow outline as a chain: in run 012 the recovery
path from ``u_clk_reset.stage2`` to ``u_seq.timer[4]`` passed 55 buffers and took 11.4 ns. The
flow now rebuilds the two synchronized resets and the clock gates' test enable as trees of their
own at the tree stage (911, 28 and 86 buffers in place of 1,443, 48 and 31 in the full outline).
Rebuilt the same way, scan_en took 1,876 buffers in place of 2,827, but its buffers pushed the tie
cells at the narrow outline's SRAM pins aside: 172 SRAM inputs then had their driver over 300 um
away (7 without the scan_en tree, 20 without any tree), each got a diode, and the first full run
with it (below) overflowed. scan_en keeps the tree that repair builds at scan stitching.

A split of each group across x or y, whichever left the halves spanning less, gave 13,426 (1,110
at full capacity) on the narrow outline against 10,920 (411) with the split along the wider side,
and was not kept.

First full run with all trees
-----------------------------

``make gds`` with the reset, scan_en and test-enable trees reached detailed routing. The full
outline routed without violations (first global route 12,369, after repair 14,769 adjusted and
1,526 at full capacity, 3 diodes). The narrow outline took 172 diodes, overflowed by 23,066 at the
first global route and 52,276 (14,073 at full capacity) after repair, and its detailed route had
146,803 violations after the first pass. It was stopped there.

What was not checked
--------------------

The tree-stage figures are estimates. The equivalence of a netlist with gate copies was started on
one of these runs and not read to its end; the final netlists are checked by ``make eq-final``.
