Run 022: late clock paths sized on extracted wires, the final netlists proved in two steps
=========================================================================================

The flow of commit 647fc6a changes the ECO stage alone: the drivers on the clock paths of pins over
2.85 ns at the slow corner are sized on the extracted wires, every clock cell is locked in place
while the spread pass repairs and legalizes, detoured nets are mended net by net, and a closing loop
repairs hold under 10 ps with the clock cells locked (doc/flow.rst, section ECO). ``make gds`` at
eight threads rebuilt both outlines from the clock tree stage on, since flow/lib/backend.tcl is an
input of every back-end stage. ``make signoff`` at commit 85856c1 then ran both whole sign-off runs
with ``--record`` at six cores each, with the project's checks beside them. The equivalence of the
final netlists now runs in two steps (commit 657eca9).

Cause
-----

In run 020 the latest ``clk`` pins of ``bdu`` came at 3.138 ns, against 2.617 ns on the tree
stage's estimates. Probes of the routed database (a walk back along each late pin's clock path,
with the stage and wire delays) showed two causes:

- Bank 5's read-data gate tree had a root ``sg13g2_buf_4`` driving 0.163 pF extracted against
  0.102 pF estimated, at 0.31 ns of slew, and a leaf of the same size behind it: 0.38 and 0.35 ns.
- Bank 1's read and write data hung behind ``clknet_6_0__f_clk``, routed 3,505 um against a
  bounding box of 1,071 um (round strip M), 0.38 ns of wire and 0.74 ns of slew at the leaf.

The trials below ran the new ECO stage on run 020's routed databases (9_route), in a scratch
folder, and were judged by the flow's figures, ``make insertion-check``'s script on their final
DEFs and, where noted, ``signoff run --only slack,electrical,clocks``.

.. list-table:: Trials on run 020's routed databases
   :header-rows: 1

   * - Trial
     - Insertion delay, slow (ns)
     - What was read
   * - Sizing judged on the extracted wires, repeater on detoured tree nets
     - 3.082 (bdu)
     - Before hold repair, bank 5's read data was at 2.53 ns; after it, at 3.14 ns. Legalization
       had moved the gate tree's root buffer 640 um along channel B to make room for the larger
       cells and the hold cells. Holding the clock cells with don't-touch, or
       ``-skip_cell_moves`` and ``-skip_placing_again`` on hold repair, changed nothing.
   * - Clock cells locked in place while legalizing, but for the sized ones
     - 2.855 (bdu)
     - Sign-off hold at the fast corner -1.5 ps at bank 8's ``A_DIN[18]`` (flow 4 ps); slack,
       electrical and clocks otherwise passed.
   * - The same on the narrow outline
     - not measured
     - The repeaters on four tree nets (0.14 to 0.31 ns of wire) put 1,118 pins over the aim
       against 157, and the spread pass's detailed route left 117 violations. On bdu the repeater
       had gained 17 ps on bank 1's path. Repeaters on clock nets dropped.
   * - Hold repaired again at the end, with repair_design after it
     - not measured
     - repair_design strung 22 more buffers on the chain from ``ring_rst_n``: setup -0.279 ns.
       Dropped; slew from hold cells goes to the detoured nets' repeaters instead.
   * - Hold and repeaters in a closing loop
     - 2.977 (bdu), 3.687 (bdu_narrow)
     - bdu passed slack, electrical and clocks (setup 0.094 ns, hold 0.017 ns). In the narrow
       outline a leaf sized up to ``sg13g2_buf_16`` was left free and legalization moved it 879 um
       from its registers: 0.51 ns of wire at 0.97 ns of slew on bank 2's read data.
   * - Every clock cell locked, a larger cell that overlaps one left free
     - 2.793, 3.689
     - The same leaf overlapped a locked cell and moved again.
   * - A size taken only where it fits in place
     - 2.887, 2.948
     - Kept (commit 647fc6a). 24 and 32 drivers sized up, 18 pins of each still over the aim on
       extracted wires after the sizing.

Flow
----

Up to the ECO stage the results repeat run 020's: the rebuilt 9_route databases gave the same
figures, global route after repair 6,906 / 37 full tracks (bdu) and 12,832 / 803 (bdu_narrow),
detailed route 0 violations. The ECO stage's figures are those of the last trial.

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Clock pins over 2.85 ns at the spread pass (flow's timer)
     - 247
     - 157
   * - Drivers sized up on late paths
     - 24
     - 32
   * - Hold cells in the spread pass / the closing loop
     - 418 / 73
     - 57 / none
   * - Repeaters on detoured nets in the closing loop
     - 2 (round 1)
     - 4 (round 1)
   * - After the ECO, misses of setup / hold / slew / capacitance
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - Setup / hold fast after the ECO (ns)
     - 0.033 / 0.016
     - 0.640 / 0.021
   * - Finish: router violations, antenna violations, wiring faults
     - 0, 0, 0
     - 0, 0, 0

Overflow at full capacity, read and not mended
----------------------------------------------

The full-capacity congestion reports of the rebuilt 9_route (9_route.full_congestion.rpt) were read
by gcell and net. In ``bdu_narrow``, 754 of the 803 tracks are vertical edges over strip M, where
the SRAMs leave no vertical capacity (capacity 0): 372 of them under nets of the reset and
test-enable trees (``clk_reset_tree_1_25_net``, ``clk_reset_tree_0_203_net`` and
``gate_enable0_tree_0_18_net`` each run 87 gcells, about 620 um, straight over the strip at x of
259 to 425 um) and 382 under a few signal nets (``net23747``, ``net26661``, ``net12494``) that cross
it the same way. In ``bdu``, 28 of the 37 are single vertical edges along the top edge of strip M
(y 1,620 um, x 1,987 to 2,500 um). The global router takes these nets over the strip, and the
detailed router routes them round it. The trees are built as geometric clusters that do not know
the strips, so a tree net whose driver and loads stand in channels A and B crosses strip M; the
cure would be trees built channel by channel, joined through the gutter. Not tried in this run.

Sign-off
--------

``make signoff`` at commit 85856c1 (21:25 to 22:38 UTC, six cores a level), with no pending rows:
**SIGNOFF PASS** on both levels, 29 checks passed, not applicable: frozen, rebuilt, levels, faults,
record (written, not compared), and every project check passed, so the target ended with exit 0.
Report lines::

    bdu:        PASS slack 42 of 42, electrical 19 of 19, clocks 16 of 16, drc 3 of 3 (4,232 s),
                lvs 10 of 10, ir 2 of 2, rtl 7 of 7, mutants 2 of 2, equiv 6 of 6, routing 6 of 6
                SIGNOFF PASS bdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    bdu_narrow: the same checks and counts (drc 4,361 s)
                SIGNOFF PASS bdu_narrow: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of the sign-off runs (report.json) and the project's checks
   :header-rows: 1

   * - Figure
     - bdu (run 020)
     - bdu_narrow (run 020)
   * - Setup slack, func, slow / typical / fast (ns)
     - 0.096 / 2.157 / 3.285 (0.097 / 2.158 / 3.285)
     - 0.731 / 2.744 / 3.523 (0.713 / 2.754 / 3.538)
   * - Hold slack, func, slow / typical / fast (ns)
     - 0.229 / 0.108 / 0.010 (0.278 / 0.160 / 0.054)
     - 0.215 / 0.121 / 0.011 (0.287 / 0.116 / 0.009)
   * - Setup / hold slack, shift, slow / fast (ns)
     - 9.238 / 0.010
     - 9.690 / 0.011
   * - Insertion delay of clk, latest, slow / typical / fast (``make insertion-check``, ns)
     - 2.887 / 1.929 / 1.355 (3.138 / 2.043 / 1.401)
     - 2.948 / 1.951 / 1.380 (2.964 / 1.947 / 1.365)
   * - Register mean arrival of clk, slow (ns)
     - 2.290 (2.416)
     - 2.217 (2.262)
   * - Register clock slew, typical (ps); port skew (ns)
     - 121; 0.262 (119; 0.266)
     - 138; 0.497 (138; 0.471)
   * - Static IR drop
     - 0.74 mV, 0.06%
     - 2.10 mV, 0.17%
   * - Power on the workload (mW)
     - 42.1 (42.0)
     - 41.7 (41.6)
   * - Cell area (um2)
     - 1,410,148 (1,407,660)
     - 1,407,394 (1,406,730)
   * - Mutants caught, all / control
     - 96.7% / 85% (survivors 8, 95, 97, 109)
     - the same

Project checks in the same ``make signoff``: floorplan check passed (gutter beside strip M 233 and
230 signals against a budget of 511), scan shift through all 8 chains (2,093 cycles), the
four-state reset check on the synthesized and both final netlists, the insertion delay at three
corners, the hand-off views with the Liberty check (250 arcs a corner, largest difference 6 ps)
and the abstract comparison (cut 90.410 um, 146 pins). ``make eq-final`` gave EQUIVALENT in both
steps on both revisions: the placed netlists against the RTL (mode replace) and the final netlists
against the placed ones (mode strict, register by register, in about 2 s), so the pending rows
``insertion_delay.bdu`` and ``eq_final.*`` are gone.

What the run leaves thin or open:

- Hold at the fast corner is 10 and 11 ps, against 54 and 9 ps in run 020. The ECO's end loop
  repairs to 15 ps on the flow's timer, which reads 5 to 6 ps above sign-off at the SRAM inputs.
- The narrow revision's port skew is 0.497 ns against 0.5 ns.
- The overflow at full capacity (section above) is unchanged.
- The four surviving mutants keep their listing in doc/verification.rst; no test was added.
