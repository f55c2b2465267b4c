Run 034: release 1.6's layouts, one sign-off run from a clean checkout
=====================================================================

A clone of commit c5f4652 in a new folder, with ``build/`` a link to an empty folder, and ``make
-j2 signoff THREADS=8`` (18:39 to 19:44 UTC). Synthesis, both layouts, the crosstalk figures of
both routed databases and the finish took 11 minutes; the sign-off command then ran on ``bdu`` and
``bdu_narrow`` side by side, six cores each, with ``--record``, beside the project's checks. The
layouts up to the routing stage equal run 033's; the ECO stage moved one clock pin of ``bdu``
(to ``clknet_leaf_297_clk``) and mended 32 weak-driven reset and test-control nets in each
revision, as in trial 10 of run 033, whose final DEFs these equal.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 709 s
   PASS  mutants      2 of 2 items passed, 2621 s
   PASS  drc          3 of 3 items passed, 3216 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bdu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 2591 s
   PASS  drc          3 of 3 items passed, 3322 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bdu_narrow: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in the clone only. Every project check passed in the same run
(build/project_checks.log), the floorplan check with its one pending item:

.. code-block:: text

   pend  bdu_narrow  gutter_s density at start of placement: 72.2% (165535 of 229422 um2), limit 65% (pending: floorplan.bdu_narrow.gutter_s_density_at_start_of_placement)
   pass  bdu  start utilization: 47.38% (1313114 um2 over 2771240 um2), 47% within 0.5%
   pass  bdu  global-route overflow before detailed routing: 0 at full capacity on 0 gcell edges, 2094 adjusted on 1034
   pass  bdu_final  fresh global route of the final placement: 0 at full capacity on 0 gcell edges, 2158 adjusted on 1072
   pass  bdu_narrow  global-route overflow before detailed routing: 0 at full capacity on 0 gcell edges, 3520 adjusted on 1692
   pass  bdu_narrow_final  fresh global route of the final placement: 0 at full capacity on 0 gcell edges, 3603 adjusted on 1785
   abstracts agree: cut 90.410 um, 36 west, 66 east, 21 south, 21 north pins, 146 pins in all
   build/handoff/bdu/bdu.lef agrees with tests/cases/pins/release_1.3_bdu.txt: 146 pins and SIZE
   build/handoff/bdu_narrow/bdu.lef agrees with tests/cases/pins/release_1.3_bdu_narrow.txt: 146 pins and SIZE
   bdu slow: Liberty check passed: 250 arcs compared, largest difference +0.005 ns (rpt_data[26] rising_edge max on clk)
   bdu_narrow slow: Liberty check passed: 250 arcs compared, largest difference +0.005 ns (rpt_data[58] rising_edge max on clk)
   scan shift passed: 8 chains, 2089 cycles        (final netlist of bdu, and of bdu_narrow)
   bdu: x check passed                             (and synth, bdu_narrow)
   recent: BENCH PASS / wrapped: BENCH PASS / wrapped_cancel: BENCH PASS   (count-check)
   bdu: crosstalk check passed                     (and bdu_narrow)

The final DEFs have sha256 fcad93f4946936fb... (``bdu``) and fc2599aeb2861387... (``bdu_narrow``).

Figures
-------

From the sign-off reports (build/signoff/LEVEL/report.json) and the project's checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu (1.5, run 031)
     - bdu (1.6)
     - bdu_narrow (1.5, run 031)
     - bdu_narrow (1.6)
   * - Setup func slow / fast (ns)
     - 0.342 / 3.291
     - 1.188 / 3.954
     - 1.565 / 4.061
     - 1.223 / 3.841
   * - Hold func slow / fast (ns)
     - 0.247 / 0.090
     - 0.202 / 0.036
     - 0.255 / 0.098
     - 0.197 / 0.099
   * - Setup shift slow / fast (ns)
     - 9.137 / 10.423
     - 9.295 / 10.484
     - 9.740 / 10.590
     - 9.653 / 10.583
   * - Insertion delay slow / typ / fast, latest register (ns)
     - 2.659 / 1.754 / 1.225
     - 2.634 / 1.671 / 1.122
     - 2.510 / 1.601 / 1.082
     - 2.503 / 1.624 / 1.124
   * - ``clk`` register mean slow / typ / fast (ns)
     - 2.154 / 1.394 / 0.959
     - 2.201 / 1.397 / 0.937
     - 2.135 / 1.350 / 0.902
     - 2.061 / 1.320 / 0.892
   * - Port skew ``clk`` func, slow; largest, both modes (ns); register clock slew, typ (ps)
     - 0.284; 0.328; 104
     - 0.152; 0.308; 107
     - 0.248; 0.300; 106
     - 0.258; 0.295; 104
   * - Peak glitch reset / test, worst corner (of the supply)
     - 0.089 / 0.147
     - 0.139 / 0.134
     - 0.069 / 0.155
     - 0.086 / 0.135
   * - Clock delta late + early, slow (ns); latest ``clk`` with delta (ns)
     - 0.0324 + 0.0313; 2.6760
     - 0.0507 + 0.0460; 2.6378
     - 0.0288 + 0.0296; 2.5171
     - 0.0376 + 0.0327; 2.5118
   * - Static IR drop, worst rail (mV)
     - 0.915
     - 0.460
     - 0.556
     - 0.916
   * - Power on the workload (mW)
     - 41.44
     - 41.05
     - 40.67
     - 40.78
   * - Wire length (um)
     - 8.0231e6
     - 7.3559e6
     - 7.1644e6
     - 7.2361e6
   * - Global-route overflow, adjusted, before detailed routing / in the finish's fresh route
     - 10,957 / 11,778
     - 2,094 / 2,158
     - 3,424 / 3,451
     - 3,520 / 3,603
   * - Mutants all / control; coverage lines / branches
     - 100% / 90%; 98.7% / 97.3%
     - 100% / 90%; 98.7% / 97.3%
     - 100% / 90%; 98.7% / 97.3%
     - 100% / 90%; 98.7% / 97.3%

The mutant check's survivors are again ``bdu_acq.sv:924`` (``shift_lane`` never reset) and
``bdu_cancel.sv:216``, on both levels. ``bdu``'s setup slack recovered from 0.342 to 1.188 ns and
its routing demand fell (adjusted overflow 2,094 against 10,957, wire length -8.3%), with the
report unit fenced. ``bdu``'s hold at the fast corner fell from 90 to 36 ps, 3 ps above the goal of
33 ps; ``bdu_narrow`` holds 99 ps against its goal of 85.

Weaknesses seen
---------------

- ``bdu``'s fast-corner hold stands 3 ps above its goal; its cause was not looked for.
- The quiet-net step could not size 18 of the 32 weak drivers in each revision (no larger cell within
  15 um) and gave their nets double spacing or width alone; the crosstalk check passed on both.
- The narrow gutter beside strip S starts placement at 72.2% against 65% (pending).
- Synthesis still warns that ``test_mode`` reaches the ring's request resets by two ways.

The routed picture of ``bdu`` from this build (``make routed-picture``):

.. image:: ../doc/bdu_routed.png
