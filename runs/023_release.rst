Run 023: release 1.1, the release bars on run 022's layouts with every project check
=====================================================================================

``make -j2 release THREADS=8`` at commit 4fe4add, from an empty build folder (00:48 to 01:53 UTC):
both levels rebuilt to GDS from the checkout, then ``signoff run signoff/LEVEL.toml -j 6 --release``
on each level, side by side, with the project's checks beside them. The flow repeated run 022
exactly, since the stages are content-stamped and the flow is deterministic at eight threads: the
sign-off figures below equal run 022's to the last digit, and the ``record`` check compared them
with the record of run 022 (runs/signoff.csv).

Verdicts::

    PASS  drc          3 of 3 items passed, 1604 s
    PASS  lvs         10 of 10 items passed, 1737 s
    PASS  mutants      2 of 2 items passed, 2168 s
    PASS  record      17 of 17 items passed, 0 s
    SIGNOFF PASS bdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1464 s
    PASS  mutants      2 of 2 items passed, 2124 s
    SIGNOFF PASS bdu_narrow: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks in the same run passed: the floorplan check (gutter beside strip M 233 and
230 signals against 511), scan shift through all 8 chains (2,093 cycles), the four-state reset
check on the synthesized and both final netlists, the insertion delay (2.887 / 2.948 ns at the
slow corner), ``make eq-final`` (EQUIVALENT in both steps on both revisions) and the abstract
comparison (cut 90.410 um, 146 pins).

One part failed, and ``make release`` ended with exit 1: the hand-off views of ``bdu`` at the
typical corner. The three corners' view sessions run side by side under ``make -j2`` and all wrote
and deleted the same temporary SPEF in build/handoff/bdu/work/, so the typical session found it
gone::

    Error: views.tcl, 40 couldn't open "build/handoff/bdu/work/bdu.nominal.spef": no such file or directory
    make[1]: *** [flow/handoff.mk:70: build/handoff/bdu/bdu_typ.lib] Error 1

Run 022 had used the same rule and passed by the order in which the sessions ran. Commit 8ee7657
names the copy by its corner. ``make -j2 handoff THREADS=8`` then rebuilt every view of both
revisions from the same final layouts (01:53 UTC) and passed: the Liberty check compared 250 arcs
at each corner, largest difference 6 ps (``bdu_narrow`` slow, ``rpt_data[21]``), and the abstracts
agree. The views and the Liberty check are thus from a second command on the release's layouts,
not from the release run itself.

.. list-table:: Figures of the release run (report.json), equal to run 022's
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Setup slack, func, slow / typical / fast (ns)
     - 0.096 / 2.157 / 3.284
     - 0.731 / 2.744 / 3.523
   * - Hold slack, func, slow / typical / fast (ns)
     - 0.229 / 0.108 / 0.010
     - 0.215 / 0.121 / 0.011
   * - Setup / hold slack, shift, slow / fast (ns)
     - 9.238 / 0.010
     - 9.690 / 0.011
   * - Insertion delay of clk, latest, slow (``make insertion-check``, ns)
     - 2.887
     - 2.948
   * - Register clock slew, typical (ps); port skew (ns)
     - 121; 0.262
     - 138; 0.497
   * - Static IR drop; power on the workload
     - 0.74 mV (0.06%); 42.1 mW
     - 2.10 mV (0.17%); 41.7 mW
   * - Mutants caught, all / control
     - 96.7% / 85%
     - 96.7% / 85%

The commit that holds this record is tagged v1.1. It stands on commit 8ee7657, whose tree is that
of commit 4fe4add with the views' script mended, so a checkout of the tag rebuilds the release's
layouts; the later flow of run 024 joins main beside it. What the release leaves thin or
open is listed in run 022's record: hold at the fast corner of 10 and 11 ps, the narrow
revision's port skew of 0.497 ns against 0.5 ns, global-route overflow at full capacity of 37 and
803 gcell-edge tracks, and four surviving mutants.
