Run 021: release 1.0, the sign-off command's release bars on both levels
=========================================================================

``signoff run signoff/LEVEL.toml -j 6 --release`` on each level, side by side (started at 15:58 UTC),
on the layouts of run 020 and the committed record of commit 52609d3; the sign-off inputs
(RTL, constraints, configuration, pending rows, layouts) are those of that commit, and later
commits change only documents and run records. The project's checks were not run again: run
020's ``make signoff`` ran them on the same layouts (runs/020_detour_repeaters.rst). This is the
recipe of ``make release`` without its project checks.

Verdicts::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS bdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS bdu_narrow: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of run 020 passed again, and ``record`` compared the run's figures with the committed
record and found them equal (setup 0.097 / 0.713 ns, hold 0.054 / 0.009 ns, power 42.0 / 41.6 mW).
The commit that holds this record is tagged v1.0.

Open at the release, with their figures and causes in signoff/pending:

- the main-clock insertion delay of ``bdu``, 3.138 ns against the specification's 3.0 ns at the
  slow corner (58 read-data registers of banks 1, 5 and 8), after the attempts of runs 013 to
  019; ``bdu_narrow`` meets it (2.964 ns);
- the final netlists' equivalence with the RTL (``make eq-final``), INCONCLUSIVE on netlists with
  copies of the clock gates;
- global-route overflow at full capacity over strip M (37 and 803 gcell-edge tracks), which the
  detailed router routes clean.
