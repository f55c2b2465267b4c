Run 029: layout revision of both outlines (channel B, crosstalk in the flow, an ECO file per block), and one sign-off run from a clean checkout
==============================================================================================================================================

Release 1.3 signed off, but global routing left gcell edges over full capacity on every level
(29 and 64 on ``bdu`` and ``bdu_narrow`` after repair, 47 and 86 in the ECO revisions' fresh
route), and the flow's own layouts carried a crosstalk hazard that only a post-route ECO removed
(peak glitch 0.416 of the supply on the test-enable root, 0.264 on the reset root). This run
revises both layouts on the frozen netlist (same RTL, synthesized netlist, outline and pins), builds
the crosstalk rules into the flow, retires the ECO revisions and signs off ``bdu`` and
``bdu_narrow`` from a clean checkout.

Cause of the overflow
---------------------

``make overflow-map`` (scripts/overflow_map.tcl and scripts/overflow_map.py) routed release 1.3's
routed databases globally at full capacity again and mapped the result against the macros,
keep-outs, fences and the 7.2 um gcell grid (doc/channel_b_mouth.png). In ``bdu``:

- The cut across channel B at the gutter's east mouth (x = 1,951.2 um) carried 661 wires against
  657 tracks on Metal3 and Metal5 (340/337 and 321/320); a TopMetal1 strap at x = 1,951.92 um drops
  its vias to the rails on that cut. With the nets that spilt onto Metal5 over the SRAMs (16 over
  strip M, 8 over strip N) the demand was 685.
- The 22 vertical edges over (61 in ``bdu_narrow``) were steps from Metal5 over an SRAM's edge row
  back into the channel, through edges with no vertical track: strip M's top lay 4.2 um and strip
  N's bottom 2.76 um above a gcell line, so the gcell rows on both edges had their centre over the
  SRAM.
- The nets on the overflowing horizontal edges joined u_bch and u_report (34), bank 8's interface
  (26), strip N's read data on its way to u_buffer.u_north (32), bank 8 and the link's north end
  (18), u_report, u_seq and u_acq; they arrived on Metal3 91 times and on Metal5 89 times.

Trials
------

Each trial ran ``make final`` (or stopped where stated) in the working build at THREADS=8, with
the checks named; all on the netlist of release 1.3.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - Channel B 27 gcells with both SRAM edges on gcell lines; reset, test-enable and ``scan_en``
       trees designed, band roots in the gutter; double width and spacing on every tree net over
       150 um (690 nets)
     - Full-capacity overflow 13 edges in ``bdu`` (all steps down from an SRAM's edge row), 0 in
       ``bdu_narrow``; the router gave up 88 to 122 rules; the global route's report of
       ``bdu_narrow`` held an earlier route's markers (GRT-1279), now a stop
   * - 2
     - 28 gcells, SRAM edges 1.5 um inside channel B's outer gcell rows; rules on tree nets over
       600 um (120 and 125 nets with the builder's clock rules)
     - 0 / 0 edges over full capacity; 21 and 22 rules given up in the guides' route
   * - 3
     - Nets with a rule routed first
     - 0 / 0 edges, no rule given up, detailed route clean; crosstalk ``bdu`` 0.201 of the supply on
       one ``scan_en`` leaf net of 239 um (slow corner), ``bdu_narrow`` within budget
   * - 4
     - The ECO stage mends the quiet nets that the routed database's check lists over 0.8 of the
       budget (3 nets in ``bdu``)
     - Crosstalk passes (reset / test 0.116 / 0.146 and 0.160 / 0.139); sign-off slack passes, hold
       69.6 and 72.3 ps; electrical fails on ``bdu``: the reset root, driven from beside its driver
       to band roots along the gutter, reached 2.519 ns at ``clk_reset_tree_band5_2_0/A`` against
       2.507 ns
   * - 5
     - A trunk buffer in the gutter drives each tree's band roots; the narrow ECO file pads ends
       under 100 ps (flow 76.3 to 101.1 ps)
     - Sign-off slack and electrical pass on both (setup 1.532 / 1.361 ns, hold 89.3 / 95.1 ps);
       crosstalk passes (0.086 / 0.146 and 0.150 / 0.101); 0 / 0 edges over full capacity before
       detailed routing and in the fresh route; abstracts agree with release 1.3's pin tables; the
       floorplan check fails on ``bdu_narrow``'s gutter beside strip S, 69.0% at the start of
       placement against 65%
   * - 6 to 8
     - 26, 25, 24 gcells
     - That gutter at 65.9, 66.1, 65.2%
   * - 9
     - 23 gcells (162.6 um)
     - 63.2%; 22 / 56 edges over full capacity, 42 / 35 rules given up (stop)
   * - 10
     - 28 gcells, global placement aimed at 0.55
     - 69.1%
   * - 11
     - 23 gcells, double spacing on tree nets over 1,000 um only
     - 14 / 61 edges, rules given up on band nets along the channels (stop)
   * - 12
     - 23 gcells, double spacing on tree roots only
     - 10 / 39 edges, 13 / 14 rules given up, clock trunks and the reset root among them (stop)

No height of channel B met both the density budget and the route: in the narrow outline, which has
no east column, channel A's cells spill into the gutter beside strip S as channel A shrinks. Trial
5's flow, channel B at 28 gcells, is the one released; the density miss stands in signoff/pending
(``floorplan.bdu_narrow.gutter_s_density_at_start_of_placement``).

The clean-checkout run
----------------------

A clone of commit 4886897 in a new folder, with ``build/`` a link to an empty folder, and
``make -j2 signoff THREADS=8`` (22:47 to 00:10 UTC). Synthesis, both layouts, the crosstalk figures
of both routed databases and the finish took 26 minutes; the sign-off command then ran on ``bdu`` and
``bdu_narrow`` side by side, six cores each, beside the project's checks. ``make`` ended with exit 0.

.. code-block:: text

   SIGNOFF PASS bdu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bdu_narrow: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  goals        5 of 5 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4070 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

``lock`` is not applicable in the clone only, which has no folder of locked limits beside it. The
goals include hold at the fast corner at least 0.033 and 0.085 ns. The record that the run wrote is
the committed runs/signoff.csv. The mutant check caught 30 of 30 over all modules and 17 of 20 in
control logic on both levels, with the same three survivors as before (``bdu_acq.sv:890``,
``bdu_cancel.sv:216``, ``bdu_seq.sv:456``). The final DEFs have sha256 7f56cda8cbcb57ad... (``bdu``)
and 66e498f81a0b27a7... (``bdu_narrow``); trial 5's flow, run in the working build, gave the same
figures at every check that both ran.

Every project check passed (build/project_checks.log), the one pending item aside: the floorplan
check (``pend  bdu_narrow  gutter_s density at start of placement: 69.0% (158328 of 229422 um2)``),
scan shift through 8 chains on both levels (2,093 and 2,092 cycles), the four-state reset check, the
self-test fault check, ``make mutant-proof``, the insertion delay at three corners, the overflow
check, the crosstalk check, ``make eq-final`` (every verdict EQUIVALENT) and the hand-off views with
the abstract comparisons and the Liberty check (250 arcs a corner, at most 9 ps apart):

.. code-block:: text

   pass  bdu  global-route overflow before detailed routing: 0 at full capacity on 0 gcell edges, 4104 adjusted on 1766
   pass  bdu_final  fresh global route of the final placement: 0 at full capacity on 0 gcell edges, 4386 adjusted on 1855
   pass  bdu_narrow  global-route overflow before detailed routing: 0 at full capacity on 0 gcell edges, 3594 adjusted on 1739
   pass  bdu_narrow_final  fresh global route of the final placement: 0 at full capacity on 0 gcell edges, 3510 adjusted on 1679
   abstracts agree: cut 90.410 um, 36 west, 66 east, 21 south, 21 north pins, 146 pins in all
   build/handoff/bdu/bdu.lef agrees with tests/cases/pins/release_1.3_bdu.txt: 146 pins and SIZE
   build/handoff/bdu_narrow/bdu.lef agrees with tests/cases/pins/release_1.3_bdu_narrow.txt: 146 pins and SIZE
   bdu: insertion delay at slow: latest 2.527 ns (u_buffer.g_bank[11].u_bank.read_data[47]$_DFF_P_/CLK)
   bdu_narrow: insertion delay at slow: latest 2.530 ns (u_ring.config_hold[6]$_DFF_P_/CLK)

The routing stage gave up no rule in any global route (9_route.rules: 114 and 112 nets with a rule),
and the ECO stage found no crosstalk net left over on either routed database. The narrow outline's
hold step took its worst end on the flow's timer from 76.3 to 101.1 ps.

Crosstalk (build/checks/crosstalk/BLOCK/report.txt; budget 0.20 of the supply, clock delta late
plus early 0.165 ns, latest ``clk`` arrival with its delta 3.0 ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu_si (1.3)
     - bdu (1.4)
     - bdu_narrow_si (1.3)
     - bdu_narrow (1.4)
   * - Peak glitch, reset nets, worst corner
     - 0.105
     - 0.086 (slow)
     - 0.110
     - 0.150 (slow)
   * - Peak glitch, test-control nets, worst corner
     - 0.166
     - 0.146 (slow)
     - 0.171
     - 0.101 (fast)
   * - Clock delta late + early, slow (ns)
     - 0.0515 + 0.0501
     - 0.0291 + 0.0270
     - 0.0495 + 0.0483
     - 0.0255 + 0.0245
   * - Latest clk arrival with delta, slow (ns)
     - 2.8645
     - 2.5317
     - 2.8043
     - 2.5312
   * - Insertion delay slow / typ / fast (ns)
     - 2.839 / 1.831 / 1.238
     - 2.527 / 1.641 / 1.121
     - 2.767 / 1.775 / 1.256
     - 2.530 / 1.633 / 1.111

Release 1.3's own flow layouts (``bdu``, ``bdu_narrow``, which it did not deliver) read 0.264 / 0.416
and 0.209 / 0.333.

Before and after
----------------

Release 1.3's delivered ECO revisions (sign-off reports of run 028, equal to run 026) against this
run's sign-off reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu_si (1.3)
     - bdu (1.4)
     - bdu_narrow_si (1.3)
     - bdu_narrow (1.4)
   * - Setup func slow (ns)
     - 0.572
     - 1.532
     - 0.974
     - 1.361
   * - Setup func fast (ns)
     - 3.476
     - 4.059
     - 3.648
     - 3.844
   * - Setup shift slow (ns)
     - 9.197
     - 9.045
     - 9.693
     - 9.529
   * - Setup shift fast (ns)
     - 10.448
     - 10.405
     - 10.592
     - 10.543
   * - Hold func slow (ns)
     - 0.291
     - 0.273
     - 0.266
     - 0.274
   * - Hold func fast (ns)
     - 0.048
     - 0.089
     - 0.088
     - 0.095
   * - Hold shift slow (ns)
     - 0.291
     - 0.273
     - 0.266
     - 0.274
   * - Hold shift fast (ns)
     - 0.048
     - 0.089
     - 0.088
     - 0.095
   * - clk mean arrival slow (ns)
     - 2.283
     - 2.166
     - 2.243
     - 2.110
   * - clk mean arrival typ (ns)
     - 1.463
     - 1.393
     - 1.440
     - 1.352
   * - clk mean arrival fast (ns)
     - 0.988
     - 0.946
     - 0.975
     - 0.912
   * - ring_clk mean arrival slow (ns)
     - 1.306
     - 1.448
     - 1.440
     - 1.232
   * - ring_clk mean arrival typ (ns)
     - 0.811
     - 0.899
     - 0.896
     - 0.765
   * - ring_clk mean arrival fast (ns)
     - 0.532
     - 0.585
     - 0.591
     - 0.500
   * - Clock skew (ns)
     - 0.660
     - 0.426
     - 0.659
     - 0.489
   * - Port skew (ns)
     - 0.350
     - 0.255
     - 0.323
     - 0.250
   * - Register clock slew, typ (ps)
     - 116
     - 104
     - 125
     - 109
   * - IR drop, worst rail (mV)
     - 0.532
     - 0.526
     - 2.141
     - 0.583
   * - Power (mW)
     - 41.81
     - 41.26
     - 41.52
     - 41.10
   * - DRC
     - 0
     - 0
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Wire length (um)
     - 7,724,792
     - 7,382,031
     - 7,209,545
     - 7,262,823
   * - Vias
     - 647,011
     - 629,015
     - 643,864
     - 644,576
   * - Placed cells
     - 73,121
     - 71,803
     - 72,666
     - 73,991
   * - Cell area (um2)
     - 1,402,851
     - 1,409,596
     - 1,398,875
     - 1,426,587

.. list-table:: Floorplan and global route
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Channel A / B height (um)
     - 374.22 / 149.76
     - 321.12 / 198.60
   * - Planned density A / B, bdu (floorplan.rpt)
     - 62.6% / 29.1%
     - 73.2% / 21.7%
   * - Planned density A / B, bdu_narrow
     - 64.2% / 29.8%
     - 75.1% / 22.2%
   * - Gutter beside strip S at start of placement, bdu / bdu_narrow
     - 50.9% / 57.8%
     - 57.3% / 69.0% (pending)
   * - Overflow at full capacity before detailed routing, bdu / bdu_narrow
     - 29 / 64 (vertical edges at strip M's top and strip N's bottom, horizontal at the gutter's east mouth)
     - 0 / 0
   * - Overflow at full capacity, fresh route of the final placement
     - 47 / 86 (ECO revisions)
     - 0 / 0
   * - Overflow at adjusted capacity before detailed routing
     - 4,279 / 6,886
     - 4,104 / 3,594

What the change bought and cost, against the tolerances asked: setup slack at the slow corner rose
by 0.96 and 0.39 ns and hold at the fast corner by 41 and 7 ps; power fell 1.3% and 1.0%; wire length
fell 4.4% in ``bdu`` and rose 0.7% in ``bdu_narrow``. The clocks' mean arrivals moved by more than
20 ps: ``clk`` 117 and 133 ps earlier at the slow corner (42 to 88 ps at the typical and fast ones),
``ring_clk`` 142 ps later in ``bdu`` and 208 ps earlier in ``bdu_narrow``. Strip M moved 53.10 um
south and the trees were rebuilt, so the top takes these means up (integration notes, What the top
balances); the port timing that sign-off holds to them passes, with port skew 0.255 and 0.250 ns
against 0.5 ns. The insertion delay came 312 and 237 ps earlier. The SRAM branch's advance over
the bank interfaces' registers (mean late arrival of their clock pins less that of the twelve SRAM
clock pins, from the insertion check's arrivals, the same reckoning as the flow's arrival reports;
release 1.3 read 0.975 / 0.343 and 0.949 / 0.350 ns at slow / fast this way) moved by more than 20 ps
too: 1.061 / 0.426 ns in ``bdu`` (86 and 83 ps more) and 0.809 / 0.264 ns in ``bdu_narrow`` (140 and
86 ps less). The hold into the SRAMs that the advance serves at the fast corner is met, 89 and 95 ps
at the worst end, and the read paths keep 1.53 and 1.36 ns of setup slack.

Still open
----------

- ``floorplan.bdu_narrow.gutter_s_density_at_start_of_placement``: 69.0% against 65%, the trade
  above; the narrow outline's cells there route and time in this run.
- ``make release`` on these layouts is run 030 (release 1.4, tag v1.4).
