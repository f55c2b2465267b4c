Run 035: release 1.6, SIGNOFF PASS on both revisions with the release bars
==========================================================================

``make -j2 release THREADS=8`` in the clean checkout of run 034, pulled forward to commit 93e7fb8
(run 034's record in runs/signoff.csv and the redrawn pictures; no layout input changed), on run
034's build: 19:52 to 20:39 UTC. Every stage's stamp matched, so nothing was rebuilt and the
sign-off command ran on run 034's layouts (final DEFs sha256 fcad93f4946936fb... and
fc2599aeb2861387...), with ``--release``, six cores a level, beside the project's checks, which
reported no failure.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1383 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1191 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bdu_narrow: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in the clone only. The figures equal run 034's: setup slack 1.188 and
1.223 ns, hold slack 0.036 and 0.099 ns, power 41.05 and 40.78 mW, wire length 7.3559e6 and
7.2361e6 um, and the mutant check's survivors ``bdu_acq.sv:924`` and ``bdu_cancel.sv:216``.

Every project check passed in the same run (build/project_checks.log), the hand-off with its port
timing, Liberty check (250 arcs a corner, largest difference +0.005 ns) and abstract comparisons
included, the three count runs, with the one pending item:

.. code-block:: text

   pend  bdu_narrow  gutter_s density at start of placement: 72.2% (165535 of 229422 um2), limit 65% (pending: floorplan.bdu_narrow.gutter_s_density_at_start_of_placement)

The routed picture of ``bdu`` from this build (``make routed-picture``):

.. image:: ../doc/bdu_routed.png

Tag v1.6 is on the commit that adds this record.
