Run 032: release 1.5, SIGNOFF PASS on both revisions with the release bars
==========================================================================

``make -j2 release THREADS=8`` in the clean checkout of run 031, pulled forward to commit 5b871ea
(run 031's record and the port-timing mend of 95eb2fe; no layout input changed), on run 031's
build: 13:40 to 14:18 UTC. Every stage's stamp matched, so nothing was rebuilt and the sign-off
command ran on run 031's layouts (final DEFs sha256 7374bf0e7277b7db... and 3822a45fce9413a9...),
with ``--release``, six cores a level, beside the project's checks. ``make`` ended with exit 0.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bdu_narrow: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in the clone only. The figures equal run 031's: setup slack 0.342 and
1.565 ns, hold slack 0.090 and 0.098 ns, power 41.44 and 40.67 mW, wire length 8.0231e6 and
7.1644e6 um, and the mutant check's survivors ``bdu_acq.sv:924`` and ``bdu_cancel.sv:216``.

Every project check passed in the same run (build/project_checks.log), the hand-off with its port
timing, Liberty check and abstract comparisons included, with the one pending item:

.. code-block:: text

   pend  bdu_narrow  gutter_s density at start of placement: 70.3% (161182 of 229422 um2), limit 65% (pending: floorplan.bdu_narrow.gutter_s_density_at_start_of_placement)

The routed picture of ``bdu`` from this build (``make routed-picture``):

.. image:: ../doc/bdu_routed.png

Tag v1.5 is on the commit that adds this record.
