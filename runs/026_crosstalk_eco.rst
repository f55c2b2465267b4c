Run 026: crosstalk on the released layouts, and the crosstalk ECO
==================================================================

Release 1.2 carries a hazard that sign-off does not judge: the ECO stage's timer warned that a
switching neighbour could move the reset tree's root net by about three quarters of the supply
(run 024). This run measures crosstalk on the reset, test-control and clock nets of both released
layouts, fixes what is over its budget by a scripted ECO on each released final database, and signs
off the two ECO revisions, ``bdu_si`` and ``bdu_narrow_si``, beside the released ones. The check
and its budgets are described in doc/flow.rst, sections Crosstalk and Crosstalk ECO.

Before: the released layouts
----------------------------

``make crosstalk-check`` on run 024's final layouts (rebuilt unchanged by ``make gds``) failed on
both, before the rows ``crosstalk.bdu`` and ``crosstalk.bdu_narrow`` went into signoff/pending.
This is the check seen to fail on a bad input. Its summary lines:

.. code-block:: text

   crosstalk fast reset: worst peak glitch 0.264 of the supply on clk_reset_tree_root_net, 2 nets over budget
   crosstalk fast test: worst peak glitch 0.416 of the supply on gate_enable0_tree_root_net, 21 nets over budget
   crosstalk slow clock: delta late 0.0510 ns, early 0.0496 ns, latest clk arrival with delta 2.8490 ns
   FAIL  bdu  crosstalk

   crosstalk fast reset: worst peak glitch 0.209 of the supply on clk_reset_tree_band4_3_0_net, 2 nets over budget
   crosstalk fast test: worst peak glitch 0.333 of the supply on gate_enable0_tree_band4_2_0_net, 11 nets over budget
   crosstalk slow clock: delta late 0.0437 ns, early 0.0418 ns, latest clk arrival with delta 2.8058 ns
   FAIL  bdu_narrow  crosstalk

Across the three corners 24 nets of ``bdu`` and 18 of ``bdu_narrow`` were over the budget of 0.20
of the supply at one corner or more. The worst nets, peak glitch at slow / typical / fast:

.. list-table::
   :header-rows: 1

   * - Revision
     - Net
     - Length (um)
     - Driver
     - Coupling / total (pF)
     - Peak glitch
   * - bdu
     - ``gate_enable0_tree_root_net`` (test enable)
     - 4,061
     - buf_16
     - 0.553 / 0.918
     - 0.30 / 0.36 / 0.42
   * - bdu
     - ``clk_reset_tree_root_net`` (reset)
     - 6,760
     - buf_16
     - 0.339 / 1.077
     - 0.22 / 0.24 / 0.26
   * - bdu
     - ``net8145`` (scan enable)
     - 1,098
     - buf_2
     - 0.189 / 0.270
     - 0.28 / 0.31 / 0.34
   * - bdu
     - ``net25912`` (scan enable)
     - 559
     - inv_1
     - 0.116 / 0.149
     - 0.31 / 0.33 / 0.32
   * - bdu_narrow
     - ``gate_enable0_tree_band4_2_0_net`` (test enable)
     - 1,713
     - buf_16
     - 0.334 / 0.456
     - 0.21 / 0.28 / 0.33
   * - bdu_narrow
     - ``net24692`` (scan enable)
     - 583
     - inv_1
     - 0.116 / 0.157
     - 0.26 / 0.28 / 0.30

Two causes show. The long tree nets (the reset root crosses the block, as run 024 noted) hold their
far receivers through several kilohms of wire, and the scan-enable nets that repair buffered are
driven by cells of drive 1 or 2 and run beside data nets for hundreds of microns. The clock paths
are within their budget: the worst late plus early delta is 0.101 ns in ``bdu`` and 0.086 ns in
``bdu_narrow`` against 0.165 ns, and the latest ``clk`` arrival with its delta is 2.849 and 2.806
ns against 3.0 ns.

Trials
------

Each trial ran the ECO script on the released final database of ``bdu`` in a scratch folder, and
was judged by the crosstalk check and, where it got that far, by sign-off's slack, electrical,
clocks, frozen and goals checks.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it did
     - What was read
   * - 1
     - Double width and spacing on the 36 quiet nets over 80% of the budget, double spacing on the 82
       clock nets with a coupling share of 20% or more, drivers of drive 1 to 4 sized to 8
       anywhere
     - A driver was legalized 355 um away. The clock nets' reroute went round congestion: latest
       ``clk`` arrival with delta 3.33 ns, hold -0.427 ns before repair, 1,328 hold buffers. The
       clock delta of that first check doubled every coupling; with the switching factor by the
       ratio of slews and only switching neighbours counted, the released clock paths are within
       budget, so the clock nets were left out of the ECO.
   * - 2
     - Quiet nets only, drivers sized only where they fit within 15 um (12 of 30)
     - Crosstalk passed (0.105 and 0.171 of the supply at worst), but hold repair padded 623 ends
       that met hold narrowly.
   * - 3
     - Double spacing only on the reset nets, to keep their delay
     - The global router gave up the rule on the root nets, and the root net came out 7,462 um
       long, with 4.25 ns of slew at a band buffer (limit 2.51 ns).
   * - 4
     - A repeater halfway along every quiet net over 2 mm in place of a rule
     - The reset root still read 0.230 and the new repeater net of the test-enable root 0.369 at
       the fast corner. Hold at sign-off 27 ps at bank 11's ``A_DIN[43]`` (released 33 ps), while
       the flow read 50 ps.
   * - 5 and 6
     - Trial 2's rules, with hold repaired only at ends under an aim (released flow worst, then
       that plus 20 ps)
     - One and 44 hold buffers in ``bdu``; in ``bdu_narrow`` 87 buffers and seven SRAM inputs over
       the slew limit.
   * - 7 and 8 (``make eco``)
     - Hold aim from the flow's lead over sign-off's recorded hold; double spacing alone behind
       drivers of drive 1 or 2; repeaters on rerouted nets over 2.2 ns of slew
     - ``bdu_si`` passed every check tried. In ``bdu_narrow_si`` sign-off read 302 fF on an inv_2
       (limit 300 fF) in the first, fixed by the spacing-only rule, and 0.71 ns of slew at bank
       5's SRAM inputs behind new ``sg13g2_buf_1`` hold cells (limit 0.6 ns).
   * - 9 (kept)
     - The same, with ``sg13g2_buf_1`` and the delay cells kept out of hold repair
     - Both revisions: crosstalk within budget, and sign-off's slack (42 of 42), electrical (19 of
       19), clocks (16 of 16) and frozen (8 of 8) pass.

The ECO
-------

On the released layouts the ECO sizes up 12 drivers in ``bdu`` and 9 in ``bdu_narrow`` (2 of them
where they stand), routes 36 and 26 quiet nets again (18 and 11 of them, behind drivers that stay at drive 1 or 2,
under double spacing alone, the others under double width and spacing), and adds 36 and 11 hold
buffers, all ``sg13g2_buf_2``. The global router gave up the rule on 10 and 11 nets to avoid
overflow and routed them like any other. No repeater was needed. Sign-off's frozen check
counts 36 and 11 cells added, 12 and 9 resized and 12 and 7 moved (the sized drivers, listed under
``[frozen] except``), and 1,811 and 1,636 nets whose wires changed, since the router moves the
neighbours of the rerouted nets.

.. list-table:: Drivers sized up by the ECO
   :header-rows: 1

   * - Revision
     - Cells
   * - bdu_si
     - ``fanout22160``, ``fanout22353``, ``rebuffer6754``, ``rebuffer6854``, ``rebuffer8129``,
       ``rebuffer8556`` (buf_1 to buf_8), ``rebuffer8153`` (buf_2 to buf_8), ``rebuffer25930``,
       ``rebuffer25950``, ``rebuffer7384``, ``rebuffer8227``, ``rebuffer8506`` (inv_1 to inv_8)
   * - bdu_narrow_si
     - ``rebuffer8664``, ``rebuffer8825``, ``rebuffer8829`` (buf_1 to buf_8), ``rebuffer24759``,
       ``rebuffer6716``, ``rebuffer8807`` (inv_1 to inv_8), ``rebuffer16890``, ``fanout21824``
       (buf_1 to buf_4), ``rebuffer24708`` (inv_1 to inv_4)

Sign-off
--------

``make -j2 signoff THREADS=8`` at commit 9600785 (07:53 UTC) rebuilt nothing of the released
levels, built the ECO revisions and ran the sign-off command on the four levels side by side with
the project's checks. The released levels gave SIGNOFF PASS with figures equal to run 024's. Both
ECO levels were killed by the kernel for want of memory after their timing checks (four runs took
about 9 GB each in the command's own processes, with the decks on top), so ``signoff run
signoff/LEVEL.toml -j 6 --record`` was run again on the two ECO levels alone (09:37 to 10:48 UTC),
and make now runs the levels two at a time. The project's checks of the first run passed, but for
the scan shift check of both ECO revisions: its trace of the chains stopped at the delay cells that
hold repair has put before scan data pins in the final netlists, in all eight chains, while the
simulation shifted every register. The trace now follows delay cells (commit 2733587), and the check
was run again on the same build: 8 chains, 13,115 registers traced and shifted in each.

.. code-block:: text

   SIGNOFF PASS bdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bdu_narrow: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 529 s
           note: placement: frozen.except allows 12 changes
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bdu_si: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 684 s
           note: placement: frozen.except allows 7 changes
   SIGNOFF PASS bdu_narrow_si: 30 passed; not applicable: rebuilt, levels, faults, record

   pass  bdu_si  crosstalk
   pass  bdu_narrow_si  crosstalk
   pend  bdu  crosstalk over budget (pending: crosstalk.bdu)
   pend  bdu_narrow  crosstalk over budget (pending: crosstalk.bdu_narrow)

``make eq-eco`` proved each ECO netlist equal to its released final netlist (EQUIVALENT, strict,
register by register), the abstracts of the ECO revisions agree with each other (cut 90.410 um)
and each with its released revision (cut 0, all 146 pins unchanged), and the Liberty check, the
four-state reset check, the floorplan check and the insertion delay check passed on all four
levels. The mutant check caught 30 of 30 and 17 of 20 on every level, with the survivors
``bdu_acq.sv:890``, ``bdu_cancel.sv:216`` and ``bdu_seq.sv:456``.

``make eco-routed-picture`` draws the routed ``bdu_si`` (doc/bdu_si_routed.png). At that scale
it looks as run 024's layout does: the ECO's wires are a few dozen nets among 74,000.

Before and after
----------------

Sign-off's figures, the crosstalk check's, and the insertion delay check's. Glitch is the worst
over the three corners; delta is at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_si
     - bdu_narrow
     - bdu_narrow_si
   * - Peak glitch, reset nets (share of supply)
     - 0.264 (root, fast)
     - 0.105
     - 0.209
     - 0.110
   * - Peak glitch, test-control nets
     - 0.416 (test-enable root, fast)
     - 0.166
     - 0.333
     - 0.171
   * - Clock delta delay late / early, slow (ns)
     - 0.051 / 0.050
     - 0.052 / 0.050
     - 0.044 / 0.042
     - 0.050 / 0.048
   * - Latest clk arrival with its delta, slow (ns)
     - 2.849
     - 2.865
     - 2.806
     - 2.804
   * - Setup, func, slow / fast (ns)
     - 0.591 / 3.484
     - 0.572 / 3.476
     - 0.975 / 3.648
     - 0.974 / 3.648
   * - Hold, func, slow / fast (ns)
     - 0.222 / 0.033
     - 0.291 / 0.048
     - 0.240 / 0.085
     - 0.266 / 0.088
   * - Setup / hold, shift, slow (ns)
     - 9.197 / 0.222
     - 9.197 / 0.291
     - 9.684 / 0.240
     - 9.693 / 0.266
   * - Insertion delay, slow / typical / fast (ns)
     - 2.830 / 1.824 / 1.238
     - 2.839 / 1.831 / 1.238
     - 2.768 / 1.774 / 1.255
     - 2.767 / 1.775 / 1.256
   * - SRAM branch's advance, slow / fast (ns)
     - 0.976 / 0.343
     - 0.975 / 0.343
     - 0.963 / 0.356
     - 0.949 / 0.350
   * - Register clock slew (ps), port skew (ns)
     - 116, 0.354
     - 116, 0.350
     - 125, 0.323
     - 125, 0.323
   * - Slew, capacitance, fanout misses
     - 0
     - 0
     - 0
     - 0
   * - Overflow at full capacity (gcell-edge tracks)
     - 29 (after repair)
     - 47 (fresh route)
     - 64 (after repair)
     - 86 (fresh route)
   * - DRC, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - IR drop (mV)
     - 0.53
     - 0.53
     - 2.06
     - 2.14
   * - Power (mW)
     - 41.80
     - 41.81
     - 41.51
     - 41.52

The hazard is gone at every corner with margin: the worst peak glitch is at most 0.17 of the supply
against 0.20. Hold at the fast corner, the ECO's goal, rose from 33 to 48 ps and from 85 to 88 ps.
Two of the ECO's own aims are missed by a few picoseconds. The insertion delay of ``bdu_si`` is
9 ps later at the slow corner (2.839 against 2.830 ns, at the same register), and the SRAM
branch's advance of ``bdu_narrow_si`` is 14 ps smaller at the slow corner and 6 ps at the fast one.
The clock nets were not rerouted by the ECO, but the router moves the neighbours of the nets that it
routes again, and the global router rerouted ``clknet_1_0_0_clk_sram`` of ``bdu`` when it gave up
that net's rule to ease congestion. Both figures stay well inside the specification (3.0 ns, and
hold, which the advance serves, is better than released); a further attempt would have to hold the
clock nets' wires in place while the ECO routes, which was not tried. The overflow figures of the
ECO revisions come from a fresh global route of their final placement and are not those of the
released flow, which measures before detailed routing; both stand in signoff/pending. Sign-off's
routing check holds the rule's nets to the LEF's spacing, not to the rule's, so the wider spacing is
judged only by the crosstalk check's extraction.
