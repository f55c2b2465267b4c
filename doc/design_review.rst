Design review
=============

The plan was reviewed before design work from the statement of work and the plan alone, by
working concrete cases through it. A second review of the plan added cases S1 to S3. Each row
gives the failing case, its severity, the fix now in the specification or the reason for none, the
test or run that covers it, and its state. A row stays open until that test or run exists and
passes. States are those of run 024, the closing sign-off (runs/024_trees_by_band.rst): the
bench rows are closed by the bench of commit 27aa0c4, whose runs all passed under that run's
``bench`` check (12 of 12 items, both levels), and the layout rows by that run's checks named in
each row. Row X1 came from run 026. Rows X2 to X7 came from the layout revision of release 1.4
(channel B at 198.60 um, crosstalk rules in the flow, the ECO revisions retired), and their states
are those of run 029, the sign-off run of that revision from a clean checkout with ``--record``
(runs/029_layout_revision.rst).
The release run on the same layouts (run 030, tag v1.4) gave SIGNOFF PASS on both with the release
bars and left every state as run 029 gave it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Counting a burst's time from its detection gives 89.7 M cycles at the real rate, and a
       second burst found in the same pass waits for the first.
     - high
     - The search trails capture by one burst, the sequencer selects the strongest peak and pauses
       the search until it is cancelled, and ``burst_cycles`` counts from selection to the last
       write-back.
     - bench run ``workload`` (``FIGURE burst_cycles``, goal 50,000)
     - closed: 29,346 cycles
   * - R2
     - A lane with one in-phase sum gives zero at a carrier phase of 90 degrees.
     - high
     - Each lane keeps in-phase and quadrature sums and reports ``|re| + |im|``.
     - bench run ``epochs`` (preamble carrier phases)
     - closed
   * - R3
     - At the fastest port rate capture overwrites windows long before they are searched.
     - high
     - Windows more than 131,072 samples behind the committed count at their turn or while they are
       searched or offered, and peaks that far behind when the sequencer would take them, are given
       up and counted in ``skipped``. The workload feeds within the search rate of its configured
       range.
     - bench runs ``overrun`` and ``behind``
     - closed
   * - R4
     - Capture writes a word between the canceller's read of it and its write-back, and the
       write-back destroys new samples.
     - high
     - The slot map puts no writer between the canceller's read (slot 8) and its write-back (slot
       5), and the sequencer starts no cancellation that capture would reach.
     - Murphi write-back model, bench run ``wrap``
     - closed
   * - R5
     - A burst that fails BCH is selected again forever and hides the weaker burst beneath it.
     - high
     - A failed burst keeps its entry, is reported as failed and suppresses peaks. Entries expire
       when capture overwrites their first word. A ninth peak is dropped and counted.
     - bench runs ``table`` and ``full``
     - closed
   * - R6
     - One counter since the last epoch cannot stamp a burst found after the next epoch.
     - medium
     - Capture keeps eight epoch stamps as sample counts, each burst is referred to the last epoch
       at or before its start, and ``no_epoch`` marks a burst without one.
     - bench run ``epochs``
     - closed
   * - R7
     - The channels start at 75 to 90% density, since 47% counted keep-outs and the gutter as free.
     - high
     - Keep-outs of 5 and 2 um, the decoder, link registers, ring and self-test in the gutter, and
       region sizes from measured areas so that none starts above 65%.
     - floorplan check in CI (region densities), runs 006 and 009
     - closed up to release 1.3; in release 1.4 the narrow outline's gutter beside strip S starts
       over the limit (row X7)
   * - R8
     - The narrow revision's gutter shrinks with the lane count until 200 signals fill 91% of its
       tracks.
     - medium
     - At most 150 signals beside strip M, with stream address generators replicated in channel B,
       and a trial placement in the narrow outline.
     - floorplan check (gutter count against the budget derived from the built gutter in
       doc/flow.rst), narrow placement in every run
     - closed: the built gutter is 370 um wide, so the same share of its free tracks allows 511
       signals; 233 and 230 pass beside strip M on the placement of runs 022 to 024
       (``make check_floorplan``)
   * - R9
     - With the link directions reversed, strip N would never receive capture or subtrahend data.
     - medium
     - Read data flows south and writes flow north.
     - bench runs ``workload``, ``table``, ``retry``, ``wrap`` and ``resets`` (self-test)
     - closed
   * - R10
     - With balanced clocks about 900 macro input pins miss hold at the fast corner.
     - medium
     - The macro clock pins hang on their own branch about 0.4 ns early.
     - hold slack in the whole sign-off runs, runs 009, 010, 020, 022 and 024
     - closed: the branch takes the trunk's delay, an advance of 1.0 to 1.8 ns at the slow
       corner and 0.4 to 0.8 ns at the fast one, not 0.4 ns; hold at the fast corner 0.033 and
       0.085 ns in run 024
   * - R11
     - The IR limit of 3% was taken by the block alone, while the drops of the levels add.
     - medium
     - None. The limit is the block's own, measured from the top's TopMetal2 crossings, and the
       integration notes leave the top's drop to the top's budget.
     - sign-off ``ir`` with the crossings as sources, runs 010, 020, 022 and 024
     - closed: 0.04% and 0.17% in run 024
   * - S1
     - Bursts A and B collide, A is selected first and fails because of B, B is cancelled, and A
       is then never selected again because its own failed entry suppresses it.
     - high
     - When a cancellation ends, every failed entry within 76,800 samples of the cancelled burst is
       marked for retry and stops suppressing peaks. A retried burst that decodes is reported with
       ``retry`` set.
     - bench run ``retry``
     - closed
   * - S2
     - The canceller has one amplitude, frequency and phase, so a carrier that drifts by 2 Hz over
       the burst leaves a residue of 1.41 times the amplitude in its middle.
     - high
     - The tracker records phase, amplitude and timing every 16 bits, and the canceller
       interpolates the phase linearly within each segment. The error of that line is below
       10^-3 rad for a drift of 2 Hz.
     - bench run ``workload`` (drifting burst, read back whole against the model)
     - closed
   * - S3
     - An epoch FIFO covering 2.56 s has dropped the epoch that a burst found late needs, and ring
       addresses repeat every 2.56 s.
     - medium
     - Epochs are stamped as 32-bit sample counts, and the oldest is dropped only when the next
       one is at or before the oldest buffered sample.
     - bench run ``epochs``
     - closed
   * - X1
     - A switching neighbour couples a glitch onto a net that must stay quiet in operation. On the
       released ``bdu`` the reset tree's root net runs 6,760 um across the block and could reach
       0.26 of the supply at the fast corner, and the test-enable tree's root net 0.42, ahead of
       buffers that feed set and reset pins and the clock gates' test enables. A glitch there
       clears registers or opens a clock gate in operation. Sign-off has no noise check, and the
       clock's delta delay was not measured.
     - high
     - The crosstalk ECO (revisions ``bdu_si`` and ``bdu_narrow_si``): double width and spacing
       on every quiet net whose peak glitch passes 80% of the budget, larger drivers where they fit,
       and hold repaired back to the released figure. The clock nets' delta delay is within its
       budget on the released layouts.
     - ``make crosstalk-check`` (peak glitch 20% of the supply, clock delta 0.165 ns), run 026
     - closed in release 1.3's ECO revisions: worst peak glitch 0.105 (reset) and 0.166 (test
       control) of the supply in ``bdu_si``, 0.110 and 0.171 in ``bdu_narrow_si``, clock delta
       0.102 and 0.098 ns, SIGNOFF PASS on both (run 026); open then in the released revisions.
       From release 1.4 the flow builds the fix in (rows X3 and X4) and the ECO revisions are
       retired. In run 029 the check passes on ``bdu`` and ``bdu_narrow``, with a worst peak
       glitch of 0.086 (reset) and 0.146 (test control) of the supply in ``bdu`` and 0.150 and
       0.101 in ``bdu_narrow``, and a clock delta of 0.056 and 0.050 ns.
   * - X2
     - Channel B at 149.76 um is full at the gutter's east mouth. At full capacity the cut at
       x = 1,951.2 um carries 661 horizontal wires against 657 tracks on Metal3 and Metal5, where a
       TopMetal1 strap's vias take about four tracks a gcell row. The nets that find no room spill
       onto Metal5 over the SRAMs' edge rows and step back through gcell edges without a vertical
       track, because strip M's top and strip N's bottom edge lie 4.2 and 2.76 um above a gcell
       line. Release 1.3 left 29 (``bdu``) and 64 (``bdu_narrow``) gcell-edge tracks over full
       capacity before detailed routing, and its ECO revisions 47 and 86 in a fresh route, against
       the specification's none.
     - medium
     - Channel B spans 28 gcells, 198.60 um, with each SRAM edge 1.5 um inside its outer gcell
       row, and channel A takes the rest (321.12 um). With 27 gcells and the edges on gcell lines,
       13 edges of ``bdu`` stayed over, all steps down from an SRAM's edge row. With 28 and the
       inset, none was left in either outline, before detailed routing and in the finish's fresh
       route.
     - ``make overflow-check`` on 9_route.global.timing and on the finish's fresh global route of
       the final placement (11_finish.global.timing), in ``make signoff``; ``make overflow-map``
       for the cause (doc/channel_b_mouth.png)
     - closed: no gcell edge over full capacity in either outline, before detailed routing and in
       the fresh route (run 029)
   * - X3
     - A routing rule that would overflow a gcell is given up by the global router, which then
       routes the net like any other, so a crosstalk rule can lapse unseen. With a rule on every
       tree net over 150 um (690 nets) it gave up 88 to 122 rules, root nets among them, and with
       the rule on the nets driven at drive 16 about 20 in each outline, all of them long nets
       across the congested channels.
     - high
     - The nets with a rule are routed first and give way last. Every global route of the routing
       stage lists the rules that it gave up (9_route.rules), and a rule given up in the route
       whose guides the detailed router follows stops the flow. Routed first, the trial gave up
       none.
     - routing stage of every build (9_route.rules, the stop), ``make signoff``
     - closed: no rule given up in any global route of the routing stage, with 114 nets under a
       rule in ``bdu`` and 112 in ``bdu_narrow`` (run 029)
   * - X4
     - Repair makes the test-control nets. ``scan_en`` kept the buffer tree that repair built at
       scan stitching, so its worst nets were driven at drive 1 or 2 and ran hundreds of microns
       beside data nets: ``net8145`` behind an ``sg13g2_buf_2`` read 0.34 of the supply and
       ``net25912`` behind an ``sg13g2_inv_1`` 0.33 on release 1.3's ``bdu`` (run 026).
     - high
     - ``scan_en`` gets a designed tree at the clock tree stage like the resets and test enables,
       held against repair, with each band's last buffer in the gutter and a trunk buffer there
       driving the band roots. The long tree and clock nets get the rule (row X3), and the ECO
       stage mends the quiet nets that the routed database's crosstalk check lists over 80% of the
       budget.
     - ``make crosstalk-check`` on the final layouts (peak glitch 20% of the supply, clock delta
       0.165 ns), with the same figures of the routed database feeding the ECO stage
     - closed: worst peak glitch on a test-control net 0.146 of the supply in ``bdu``
       (``scan_enable_tree_band4_1_37_net``, slow) and 0.101 in ``bdu_narrow``
       (``gate_enable0_tree_band2_0_11_net``, fast), run 029
   * - X5
     - The crosstalk check's budgets stood in the ECO revisions' sign-off configurations, so
       retiring those levels would leave the check of the delivered revisions without its budgets.
     - medium
     - The budgets stand in signoff/bdu.toml and signoff/bdu_narrow.toml under ``[vars]`` and the
       check's make rules in scripts/checks.mk. A configuration without one of the budgets stops
       the check.
     - ``make crosstalk-check``, seen failing from the new place on release 1.3's ``bdu`` layout
       (0.264 of the supply on the reset root and 0.416 on the test-enable root, 23 nets over the
       budget) with its pending row taken out, and passing on ``bdu_si``
     - closed: the check passes on ``bdu`` and ``bdu_narrow`` with the budgets of signoff/bdu.toml
       and signoff/bdu_narrow.toml (run 029)
   * - X6
     - The port budgets count from each clock's mean arrival at the block's registers, to which
       the top balances its interface registers. Strip M and the trees moved, so the means move
       (latest ``clk`` arrival with its delta at the slow corner about 2.54 ns in the trial
       layouts, 2.8645 ns in ``bdu_si``). A top balanced to release 1.3's means times its
       boundary against the wrong edge.
     - medium
     - None in the block. The integration notes (section What the top balances) give release 1.3's
       and release 1.4's means of ``clk`` and ``ring_clk`` at every corner, and the top balances
       again to the new ones.
     - sign-off figures ``clock_arrival_clk_func_CORNER_ns`` and
       ``clock_arrival_ring_clk_func_CORNER_ns``, sign-off ``clocks`` (port registers within 0.5
       and 1.2 ns of the mean), doc/integration.rst
     - closed in the block: ``clk`` mean at the slow corner 2.166 ns in ``bdu`` and 2.110 ns in
       ``bdu_narrow`` (2.2828 and 2.2431 ns in release 1.3's ECO revisions, run 028), given in the
       integration notes, and sign-off ``clocks`` passes on both (run 029)
   * - X7
     - Channel B's added height comes out of channel A (53.10 um), whose planned density rises to
       73.2% in ``bdu`` and 75.1% in ``bdu_narrow``, so more of its logic spreads into the gutter.
       The narrow outline has no east column to take that spill, and its gutter beside strip S
       starts placement over the floorplan's 65% (57.8% in release 1.3).
     - medium
     - None that keeps channel B's route. With channel B at 26, 25 and 24 gcells that gutter still
       started at 65.9, 66.1 and 65.2%, and at 23 gcells (63.2%) the global route left 22 and 56
       gcell edges over full capacity and gave up the rules of 42 and 35 nets (doc/flow.rst, section
       Channels). Channel B keeps 28 gcells, and the miss stands in signoff/pending under
       ``floorplan.bdu_narrow.gutter_s_density_at_start_of_placement``.
     - floorplan check (region densities at the start of placement, ``make check_floorplan``), in
       CI and in ``make signoff``
     - open, pending: 72.2% against 65% in run 034 (70.3% in run 031, 69.0% in run 029; floorplan
       check state ``pend``). Its cells route and time in the same runs.
