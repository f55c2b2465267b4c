Run 028: one sign-off run of all four levels from a clean checkout, and a trial that held the clock wires
========================================================================================================

Two things were run. The first is the run that release 1.3 still lacked: one ``make signoff``
from a clean checkout that builds the released levels and the ECO levels and signs off all four
with ``--record`` beside every project check (in run 026 the ECO levels ran out of memory beside
the released ones and were run again alone). The second is a trial of the last direction named in
run 026 for the ECO's two missed aims: hold the clock nets' wires in place while the ECO routes.

The clean-checkout run
----------------------

A clone of commit 1cafc8a in a new folder, with ``build/`` a link to an empty folder, and
``make -j2 signoff THREADS=8`` (15:14 to 17:55 UTC). Synthesis, both layouts, the crosstalk
figures of the released layouts and both ECOs took 14 minutes; the sign-off command then ran on the
released pair and on the ECO pair in turn, six cores each, beside the project's checks.

The four final DEFs came out byte for byte equal to those of runs 026 and 027 (sha256 2abb60d3...,
04e276e7..., 419442dc... and 3b492ced... for ``bdu``, ``bdu_narrow``, ``bdu_si`` and
``bdu_narrow_si``), so release 1.3's run 027 is a release run on these same layouts.

``make`` ended with exit 0. The sign-off command's verdicts, and the record check's line:

.. code-block:: text

   SIGNOFF PASS bdu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bdu_narrow: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bdu_si: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS bdu_narrow_si: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The record that the four runs wrote is byte for byte the committed runs/signoff.csv of run 026,
so every recorded figure is equal: setup slack at the slow corner 0.591, 0.975, 0.572 and 0.974 ns,
hold slack 0.033, 0.085, 0.048 and 0.088 ns, power 41.80, 41.51, 41.81 and 41.52 mW for ``bdu``,
``bdu_narrow``, ``bdu_si`` and ``bdu_narrow_si``. The mutant check caught 30 of 30 over all modules
and 17 of 20 in control logic on every level, with the same three survivors (``bdu_acq.sv:890``,
``bdu_cancel.sv:216``, ``bdu_seq.sv:456``); mutant ``bdu_stream.sv:100``, which the clean-checkout
run of commit 7d6c654 counted as a survivor on ``bdu_narrow``, was proved equal on all four. The DRC
check was the last to end, after 71 to 78 minutes a level.

Every project check in the same run passed (build/project_checks.log): the floorplan check, scan
shift through 8 chains on every level, the four-state reset check, the self-test fault check,
``make mutant-proof`` (the unit proof of ``bdu_stream.sv:100`` equal, and its control copy seen
not equivalent), the insertion delay at three corners, the overflow check (pending on every level,
29, 64, 47 and 86 at full capacity), ``make eq-final`` and ``make eq-eco`` (every verdict
EQUIVALENT), the ECO floorplan check, and the hand-off views with the abstract comparisons (cut
90.410 um between the outlines; 0, every pin unchanged, between each ECO revision and its released
one) and the Liberty check (250 arcs a corner, at most 5 ps apart). The crosstalk check passed on
the ECO revisions and pends on the released ones under ``crosstalk.bdu`` and
``crosstalk.bdu_narrow``:

.. code-block:: text

   bdu_si: crosstalk fast reset: worst peak glitch 0.105 of the supply on clk_reset_tree_band4_2_0_net, 0 nets over budget
   bdu_si: crosstalk typ test: worst peak glitch 0.166 of the supply on net8083, 0 nets over budget
   bdu_si: crosstalk slow clock: delta late 0.0515 ns, early 0.0501 ns, latest clk arrival with delta 2.8645 ns
   bdu_si: crosstalk check passed
   bdu_narrow_si: crosstalk fast reset: worst peak glitch 0.110 of the supply on clk_reset_tree_band4_2_0_net, 0 nets over budget
   bdu_narrow_si: crosstalk typ test: worst peak glitch 0.171 of the supply on net24674, 0 nets over budget
   bdu_narrow_si: crosstalk slow clock: delta late 0.0495 ns, early 0.0483 ns, latest clk arrival with delta 2.8043 ns
   bdu_narrow_si: crosstalk check passed
   pend  bdu  crosstalk over budget (pending: crosstalk.bdu)
   pend  bdu_narrow  crosstalk over budget (pending: crosstalk.bdu_narrow)

The clone has no folder of locked limits beside it, so the sign-off command's ``lock`` check had
nothing to compare and is not applicable here; in the working repository it passes.

Trial: clock wires held while the ECO routes
--------------------------------------------

Run 026 left the insertion delay of ``bdu_si`` 9 ps later than released (2.839 against 2.830 ns)
and the SRAM branch's advance of ``bdu_narrow_si`` 14 ps smaller at the slow corner (0.949
against 0.963 ns). A comparison of the DEFs shows that the ECO's routers moved the wires of 45 of
the 3,323 clock nets of ``bdu`` and 22 of the 3,288 of ``bdu_narrow``, none of which the ECO
routes again. The trial held them: before each global and detailed route of the ECO, every clock
net's wire was detached from its net and its shapes were laid down as the net's special wiring,
which neither router moves; after each detailed route the special wiring was removed and the same
wire attached again. A digest of every clock net's shapes was equal before and after the ECO on
both revisions, and the router finished with no violation. It ran on the same released databases
and candidate nets as the clean-checkout run, at 8 threads, in a scratch copy of eco/crosstalk.tcl;
it is not on main.

Figures of ``make insertion-check`` (extracted, slow corner; the advance is the mean late arrival
at the bank interfaces' 1,788 registers less the mean at the twelve SRAM clock pins):

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu released
     - bdu_si run 026
     - bdu_si held
     - bdu_narrow released
     - bdu_narrow_si run 026
     - bdu_narrow_si held
   * - Insertion delay, slow (ns)
     - 2.830
     - 2.839
     - 2.871
     - 2.768
     - 2.767
     - 2.779
   * - Register mean arrival, slow (ns)
     - 2.283
     - 2.283
     - 2.291
     - 2.242
     - 2.243
     - 2.250
   * - SRAM branch's advance, slow / fast (ns)
     - 0.976 / 0.343
     - 0.975 / 0.343
     - 0.977 / 0.343
     - 0.963 / 0.356
     - 0.949 / 0.350
     - 0.959 / 0.355
   * - Clock nets' extracted capacitance against released (pF, of 64.5 and 62.9)
     -
     - +0.155
     - +0.372
     -
     - +0.166
     - +0.289
   * - Clock nets whose wires moved
     -
     - 45
     - 0
     -
     - 22
     - 0
   * - Cells added (hold buffers, repeaters)
     -
     - 36
     - 22
     -
     - 11
     - 0
   * - Overflow at full capacity, fresh global route
     -
     - 47
     - 32
     -
     - 86
     - 71

Held wires mend the advance (``bdu_narrow_si`` comes within 4 ps of released, ``bdu_si`` equals
it) but make the insertion delay later, by 41 ps in ``bdu_si`` and 11 ps in ``bdu_narrow_si``
against released, and every register's clock later by 8 to 9 ps on the mean. The cause is in the
extraction: the clock nets' capacitance rose by 0.37 and 0.29 pF, against 0.16 and 0.17 pF in run
026. The detailed router still rerouted some 1,500 to 2,000 neighbouring nets, and with the clock
wires fixed it laid them against the clock trunks (``clknet_3_1_0_clk`` of ``bdu`` gained 16 fF,
against 0.2 fF in run 026); where the clock wires were free, the router had moved a clock wire
rather than pack a neighbour beside it. In ``bdu_si`` the reset tree's root net also came out
3,913 um long under its wider rule and took a repeater that legalization could place only 196 um
from the midpoint, and in ``bdu_narrow_si`` the flow's timer read one capacitance miss after the
ECO. The trial was rejected and the ECO stays as released in 1.3.

This was the first attempt aimed at these two figures; the trials of run 026 chose the rules,
the sizing and the hold repair. The best figures stay those of run 026, both well inside their
limits (insertion delay 2.839 ns against 3.0 ns; hold at the fast corner, which the advance serves,
48 and 88 ps against 33 and 85 ps released). What the trial points to is a way to keep the
rerouted neighbours off the clock trunks rather than the trunks in place, such as a spacing rule
on the trunks; laid in the released flow it would change the released layouts, and laid by the ECO
it reroutes the trunks, as trial 1 of run 026 did with 82 clock nets and a far later clock. Neither
was tried again.
