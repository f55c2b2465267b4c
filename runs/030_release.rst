Run 030: release 1.4, SIGNOFF PASS on both revisions with the release bars
==========================================================================

``make -j2 release THREADS=8`` in the clean checkout of run 029, pulled forward to commit 9a50979
(run 029's record and notes, no flow file changed), on run 029's build: 00:11 to 00:49 UTC. Every
stage's stamp matched, so nothing was rebuilt and the sign-off command ran on run 029's layouts
(final DEFs sha256 7f56cda8cbcb57ad... and 66e498f81a0b27a7...), with ``--release``, six cores a
level, beside the project's checks. ``make`` ended with exit 0.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bdu_narrow: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in the clone only; in the working repository it passes (2 of 2). The
figures equal run 029's: setup slack 1.532 and 1.361 ns, hold slack 0.089 and 0.095 ns, power
41.26 and 41.10 mW, wire length 7,382,031 and 7,262,823 um, clk mean arrival at the slow corner
2.166 and 2.110 ns, port skew 0.255 and 0.250 ns, register clock slew 104 and 109 ps, IR drop
0.526 and 0.583 mV, coverage 98.9% of lines and 97.7% of branches, mutants 100% and 85% in control
logic with the three survivors of earlier runs (``bdu_acq.sv:890``, ``bdu_cancel.sv:216``,
``bdu_seq.sv:456``).

The project's checks passed in the same run (build/project_checks.log), with the one pending item
of run 029:

.. code-block:: text

   pend  bdu_narrow  gutter_s density at start of placement: 69.0% (158328 of 229422 um2), limit 65% (pending: floorplan.bdu_narrow.gutter_s_density_at_start_of_placement)

Tag v1.4 is on the commit that adds this record.
