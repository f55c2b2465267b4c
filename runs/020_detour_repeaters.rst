Run 020: repeaters on detoured routes, the RTL's S1 powers renamed, closing sign-off
=====================================================================================

The flow of commit 9a33818 (run 017's flow, and in the ECO: a repeater halfway along the routed
path of each pin still over its slew limit, a larger driver where that pin is on a held tree, and
hold repaired to 15 ps in the spread pass) ran with ``make gds`` at eight threads, in a build
folder that was empty at the start of the session. Commit 5be116e renames two wires of the BCH
decoder (``syndrome_2`` and ``syndrome_4`` to ``s1_squared`` and ``s1_fourth``); synthesis gave a
byte-identical netlist, so the layouts are the same. ``make signoff`` at commit c351076 then ran
both whole sign-off runs with ``--record`` at six cores each, with the project's checks beside
them.

Flow
----

Up to detailed routing the stages are run 017's (same scripts, same netlist, and the results
repeat at a fixed thread count): global route after repair 6,906 / 37 full tracks (bdu) and
12,832 / 803 (bdu_narrow), detailed route 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Before the ECO, misses of setup / hold / slew / capacitance
     - 0 / 14 / 19 / 5
     - 5 / 118 / 42 / 8
   * - Detoured pins mended
     - none left
     - ``u_buffer._3919_/B1``: repeater at (1703.0, 1389.9) um on a routed path of 3,327 um;
       ``clk_reset_tree_0_213`` sized from buf_4 to buf_8
   * - After the ECO
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0 (run 017: 0 / 0 / 9 / 0)
   * - Setup / hold slow / hold fast after the ECO (ns)
     - 0.034 / 0.273 / 0.058
     - 0.630 / 0.298 / 0.014 (run 017: fast 0.005)
   * - Finish: router violations, antenna violations, wiring faults
     - 0, 0, 0
     - 0, 0, 0

Before the whole runs, ``signoff run --only slack,electrical,clocks`` on these layouts passed every
design item on both levels: bdu setup 0.097 ns, hold 0.054 ns; bdu_narrow setup 0.713 ns, hold
0.009 ns (the two narrow pending rows of run 017 then failed as stale and were removed).

RTL register comparison
-----------------------

``signoff run --only rtl`` on run 020's layouts with signoff 1.6d, on the RTL of commit e205bd7,
failed as in runs 012 and 017 (9 of 13,101 registers differ, 42 RTL and 24 netlist registers
without partner). With the two wires renamed (commit 5be116e), the check passed on both levels:
7 of 7 items, with 118 of 42,885 compare points resting on 20,000 random cycles
(``u_acq.u_derot.out_data[*]`` among them). The ``tool:`` row is removed.

Sign-off
--------

``make signoff`` at commit c351076 (14:46 to 15:56 UTC, six cores a level), with the pending rows
of that commit: **SIGNOFF PASS** on both levels, 29 checks passed, not applicable: frozen, rebuilt,
levels, faults, record (written, not compared). Report lines::

    bdu:        PASS slack 42 of 42, electrical 19 of 19, clocks 16 of 16, sdc 23 of 23,
                constrained 19 of 19, drc 3 of 3 (4,005 s), lvs 10 of 10, ir 2 of 2, rtl 7 of 7,
                mutants 2 of 2, gatesim 16 of 16, equiv 6 of 6, routing 6 of 6, antenna 1 of 1
                SIGNOFF PASS bdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    bdu_narrow: the same checks and counts (drc 3,837 s)
                SIGNOFF PASS bdu_narrow: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of the sign-off runs (report.json)
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Setup slack, func, slow / typical / fast (ns)
     - 0.097 / 2.158 / 3.285
     - 0.713 / 2.754 / 3.538
   * - Hold slack, func, slow / typical / fast (ns)
     - 0.278 / 0.160 / 0.054
     - 0.287 / 0.116 / 0.009
   * - Setup / hold slack, shift, slow / fast (ns)
     - 9.238 / 0.054
     - 9.690 / 0.009
   * - Mean clk arrival, slow (ns)
     - 2.416
     - 2.262
   * - Port skew / register clock slew at typical
     - 0.266 ns / 119 ps
     - 0.471 ns / 138 ps
   * - Router and DRC violations
     - 0 / 0
     - 0 / 0
   * - IR drop
     - 0.69 mV (0.06%)
     - 2.11 mV (0.18%)
   * - Power on the workload (clock share)
     - 42.0 mW (11.4 mW)
     - 41.6 mW (11.1 mW)
   * - Cell area / wire length
     - 1,407,662 um2 / 7.80 m
     - 1,406,728 um2 / 7.42 m
   * - Mutants caught, all / control
     - 96.7% / 85.0%
     - same bench
   * - Lines / branches covered
     - 98.9% / 97.7%
     - same

Surviving mutants, as the ``mutants`` check lists them: 8 (all; ``bdu_mbist.sv:82``), 95, 97 and
109 (control; ``bdu_acq.sv:890``, ``bdu_cancel.sv:216``, ``bdu_seq.sv:456``), the same draw as in
CI; doc/verification.rst lists them.

Project checks
--------------

Run beside the sign-off runs by the same ``make signoff``:

- ``check_floorplan``: all passed; signals through the gutter beside strip M 233 and 230 (budget
  511).
- scan shift through all 8 chains (2,093 cycles) and the four-state reset check (393 cycles, 0
  unknown outputs) passed on the synthesized netlist and both final netlists.
- ``insertion-check``: ``bdu`` 3.138 ns (``u_buffer.g_bank[5].u_bank.read_data[12]``), 58 pins
  over 3.0 ns, typical 2.043, fast 1.401, mean 2.416, earliest SRAM clock pin 1.459 ns: FAIL
  (pending row ``insertion_delay.bdu``); ``bdu_narrow`` 2.964 ns, none over, typical 1.947, fast
  1.365, mean 2.262, earliest 1.356 ns: pass.
- ``eq-final``: INCONCLUSIVE on both final netlists (1,323 s and 1,334 s, 504 and 434 registers
  without partner): pending rows ``eq_final.*``.
- ``handoff``: every view of both revisions built; the Liberty check passed at each corner of
  each revision (250 arcs, largest difference 6 ps, ``rpt_data[60]``), and the abstracts agree
  (cut 90.410 um, 36 west, 66 east, 21 south, 21 north pins).

``make signoff`` therefore ended with an error, from the insertion check and the two equivalence
checks.
