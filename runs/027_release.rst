Run 027: release 1.3, the release bars on all four levels
==========================================================

``make -j2 release THREADS=8`` at commit 7969f2f (10:50 to 11:57 UTC), on the layouts of run 024
and the ECO revisions of run 026. Every stamp was current, so nothing was rebuilt. The sign-off
command ran with ``--release`` on the released pair and then on the ECO pair, six cores each, beside
the project's checks. ``make release`` ended without an error.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bdu_narrow: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bdu_si: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bdu_narrow_si: 31 passed; not applicable: rebuilt, levels, faults

``record`` found every level's figures equal to run 026's record. The mutant check caught 30 of
30 mutants over all modules and 17 of 20 in control logic on each of the four levels, with the
survivors ``bdu_acq.sv:890``, ``bdu_cancel.sv:216`` and ``bdu_seq.sv:456``. The project's checks
in the same run passed on all four levels: scan shift through 8 chains, the four-state reset check,
the floorplan check, the insertion delay, the crosstalk check (``bdu_si`` and ``bdu_narrow_si``
pass; the released revisions pend under ``crosstalk.bdu`` and ``crosstalk.bdu_narrow``), the
overflow check (pending on every level), ``make eq-final`` and ``make eq-eco`` (7 EQUIVALENT
verdicts with ``make mutant-proof``), the hand-off views with the Liberty check, and the abstract
comparisons (cut 90.410 um between the outlines, 0 and every pin unchanged between each ECO
revision and its released one).

The commit that holds this record is tagged v1.3. The delivered revisions are ``bdu_si`` and
``bdu_narrow_si``; their figures are run 026's (runs/026_crosstalk_eco.rst). What stays open:
global-route overflow at full capacity on every level, the released revisions' crosstalk, and the
ECO's few picoseconds of insertion delay (``bdu_si``) and SRAM branch advance (``bdu_narrow_si``)
against the released layouts.
