Run 031: release 1.5's layouts from the mended RTL, and one sign-off run from a clean checkout
==============================================================================================

The RTL of release 1.4 had three faults: a burst found in a long window could be tracked after
capture had overwritten it, ring controls that keep the eight-cycle rule were lost while the
``clk`` domain was in reset, and ``search_start`` could not name a recent start once the committed
count passed 2^24. Their mends (commits 462ac8c, e50b5f7, db6a49d and c1e5900) change the netlist,
so both revisions were laid out again from one netlist of the mended RTL, in the outline and with
the pins of releases 1.3 and 1.4. Bench runs ``behind`` and ``refused`` and the count run
``recent`` (commit 7c89e9a) fail on the RTL of release 1.4 and pass on the mended RTL. The scan
shift and four-state checks of ``make signoff`` now read each revision's final netlist (commit
f8966e7).

Trials
------

Each trial ran ``make gds`` at THREADS=8 in a clone of the commit named; the figures are the
flow's, unless sign-off is named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Result and cause
     - Mend
   * - 1
     - db6a49d
     - Clock-tree stage: -11.70 ns of recovery slack in the shift mode, ``rst_n`` (18 ns of input
       delay) through the test-mode bypass into the ring's eight handshake registers, against the
       11.111 ns bound between the clocks. Stopped.
     - c1e5900: in test mode the handshakes' reset follows ``ring_rst_n`` alone
   * - 2
     - c1e5900
     - ECO stage stopped with ODB-0368: the crosstalk step sized a ``scan_en`` tree buffer, which
       is dont_touch (one test-control net left over 0.8 of the budget on the routed database).
     - 1f0c955: the step lifts the hold for the swap
   * - 3
     - 1f0c955's flow
     - Both revisions to GDS, setup / hold at the flow's end 0.833 / 0.048 and 0.579 / 0.100 ns;
       scan shift and four-state checks passed on the final netlists. The abstracts differed from
       release 1.3's pin tables in SIZE and in 109 and 111 pins: the die was sized from the start
       area, and the mended netlist (1,751 um2 more) made it 1.44 um wider.
     - 5e73750: the flow holds release 1.3's outline
   * - 4
     - 5e73750
     - Narrow ECO: 7 setup misses after the end rounds, -0.574 ns on ``u_capture``'s result gate,
       through detour repeaters legalized up to 883 um from where the round put them.
     - b252bf3: new ECO cells join the fence that they stand in
   * - 5
     - b252bf3 (ECO stage again)
     - 5 of 8 first-round repeaters kept their place; still 7 misses, -0.531 ns; sign-off's slack
       check on that layout: -0.4128 ns, a buf_1 and a nand2b_1 driving 186 and 154 fF.
     - 6cbbab0: slow stages of failing setup paths sized up after the end rounds
   * - 6
     - 6cbbab0 (ECO stage again)
     - The two cells sized; the path met. Left: ``ring_rst_n`` to the test-mode input of the
       ring's handshake bypass, -0.147 ns (flow), -0.1835 ns (sign-off), a path that ``test_mode``
       at 0 deselects, bounded by the reset pins' ``set_max_delay -from`` alone.
     - 649879b: the bound ends at registers
   * - 7
     - f735d42
     - The run below.
     -

The clean-checkout run
----------------------

A clone of commit f735d42 in a new folder, with ``build/`` a link to an empty folder, and
``make -j2 signoff THREADS=8`` (12:15 to 13:39 UTC). Synthesis, both layouts, the crosstalk
figures of both routed databases and the finish took 17 minutes; the sign-off command then ran on
``bdu`` and ``bdu_narrow`` side by side, six cores each, beside the project's checks.

.. code-block:: text

   SIGNOFF PASS bdu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bdu_narrow: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  goals        5 of 5 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4274 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

``make`` ended with exit 1: the hand-off's port timing stopped at all three corners of both
revisions with ``the reset ports' bound is not in build/handoff/bdu/work/bdu_model.sdc``, since
it took out the reset pins' bound in its earlier form only. Commit 95eb2fe matches the new form,
and ``make -k handoff liberty-check`` on the same build then passed (Liberty check 250 arcs a
corner, at most 5 ps apart; abstracts as release 1.3's). Every other project check passed in the
run, the floorplan check with its one pending item:

.. code-block:: text

   pend  bdu_narrow  gutter_s density at start of placement: 70.3% (161182 of 229422 um2), limit 65% (pending: floorplan.bdu_narrow.gutter_s_density_at_start_of_placement)
   pass  bdu  start utilization: 47.06% (1304120 um2 over 2771240 um2), 47% within 0.5%
   pass  bdu  global-route overflow before detailed routing: 0 at full capacity on 0 gcell edges, 10957 adjusted on 4350
   pass  bdu_final  fresh global route of the final placement: 0 at full capacity on 0 gcell edges, 11778 adjusted on 4666
   pass  bdu_narrow  global-route overflow before detailed routing: 0 at full capacity on 0 gcell edges, 3424 adjusted on 1540
   pass  bdu_narrow_final  fresh global route of the final placement: 0 at full capacity on 0 gcell edges, 3451 adjusted on 1600
   abstracts agree: cut 90.410 um, 36 west, 66 east, 21 south, 21 north pins, 146 pins in all
   build/handoff/bdu/bdu.lef agrees with tests/cases/pins/release_1.3_bdu.txt: 146 pins and SIZE
   build/handoff/bdu_narrow/bdu.lef agrees with tests/cases/pins/release_1.3_bdu_narrow.txt: 146 pins and SIZE
   scan shift passed: 8 chains, 2093 cycles        (final netlist of bdu, and of bdu_narrow)
   bdu: x check passed                             (and synth, bdu_narrow)
   checks 135, reports 3, cycles 486578 / BENCH PASS   (count-check, run recent)
   bdu: crosstalk check passed                     (and bdu_narrow)

The scan shift ran on ``build/flow/REVISION/final/bdu.v``, the netlist handed over: chains of 1,835
to 1,837 registers on ``clk`` and 266 on ``ring_clk``, every register traced and shifted. The
routing stage and the finish gave up no rule (140 and 137 nets with a rule at routing, 143 and 139
in the finish's fresh route). The final DEFs have sha256 7374bf0e7277b7db... (``bdu``) and
3822a45fce9413a9... (``bdu_narrow``).

Figures
-------

From the sign-off reports (build/signoff/LEVEL/report.json) and the project's checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu (1.4, run 029)
     - bdu (1.5)
     - bdu_narrow (1.4, run 029)
     - bdu_narrow (1.5)
   * - Setup func slow / fast (ns)
     - 1.532 / 4.059
     - 0.342 / 3.291
     - 1.361 / 3.844
     - 1.565 / 4.061
   * - Hold func slow / fast (ns)
     - 0.273 / 0.089
     - 0.247 / 0.090
     - 0.274 / 0.095
     - 0.255 / 0.098
   * - Setup shift slow / fast (ns)
     - 9.045 / 10.405
     - 9.137 / 10.423
     - 9.529 / 10.543
     - 9.740 / 10.590
   * - Insertion delay slow / typ / fast, latest register (ns)
     - 2.527 / 1.641 / 1.121
     - 2.659 / 1.754 / 1.225
     - 2.530 / 1.633 / 1.111
     - 2.510 / 1.601 / 1.082
   * - ``clk`` register mean slow / typ / fast (ns)
     - 2.166 / 1.393 / 0.946
     - 2.154 / 1.394 / 0.959
     - 2.110 / 1.352 / 0.912
     - 2.135 / 1.350 / 0.902
   * - Port skew ``clk``, slow, largest (ns); register clock slew, typ (ps)
     - 0.255; 104
     - 0.328 (func 0.284); 104
     - 0.250; 109
     - 0.300 (func 0.248); 106
   * - Peak glitch reset / test, worst corner (of the supply)
     - 0.086 / 0.146
     - 0.089 / 0.147
     - 0.150 / 0.101
     - 0.069 / 0.155
   * - Clock delta late + early, slow (ns); latest ``clk`` with delta (ns)
     - 0.0291 + 0.0270; 2.5317
     - 0.0324 + 0.0313; 2.6760
     - 0.0255 + 0.0245; 2.5312
     - 0.0288 + 0.0296; 2.5171
   * - Static IR drop, worst rail (mV)
     - 0.526
     - 0.915
     - 0.583
     - 0.556
   * - Power on the workload (mW)
     - 41.26
     - 41.44
     - 41.10
     - 40.67
   * - Wire length (um)
     - 7.3820e6
     - 8.0231e6
     - 7.2628e6
     - 7.1644e6
   * - Global-route overflow, adjusted, before detailed routing
     - 4,104
     - 10,957
     - 3,594
     - 3,424
   * - Mutants all / control; coverage lines / branches
     - 100% / 85%; 98.9% / 97.7%
     - 100% / 90%; 98.7% / 97.3%
     - 100% / 85%; 98.9% / 97.7%
     - 100% / 90%; 98.7% / 97.3%

``bdu``'s setup slack fell from 1.532 to 0.342 ns, on ``u_capture.g_slot[7].value[5]`` to
``u_capture.epoch_lost``, and its routing demand rose (adjusted overflow 10,957 against 4,104,
wire length +8.7%), while ``bdu_narrow``'s did not; the cause was not looked for. Both meet the
bars of release 1.4 (hold at the fast corner at least 0.033 and 0.085 ns). The mutant draw follows
the RTL's text, so it changed: the survivors are ``bdu_acq.sv:924`` (``shift_lane`` never reset,
``bdu_acq.sv:890`` before) and ``bdu_cancel.sv:216``, and 2 mutants of each draw were proved
equivalent. Coverage leaves out, among 32 lines, the give-up of a window in its offer
(``bdu_acq.sv:184`` to ``186``), which no run reaches.

Weaknesses seen in this run and its trials
------------------------------------------

- Detour repeaters of the ECO's end rounds and the full outline's spread-pass hold cells can still
  be legalized far from where they were put (3 repeaters and 44 hold cells over 12 rows in trial
  5, ``hold29501`` by 147 um in this run); the cause is not known.
- Synthesis warns that a change of ``test_mode`` reaches the reset of the ring's
  ``update_request`` and ``capture_request`` by two ways; ``test_mode`` is static in use.
- ``cancel_skipped`` can no longer count from the ports, since a peak more than 131,072 samples
  behind is given up before it is tracked (doc/verification.rst, Not covered by the runs).
