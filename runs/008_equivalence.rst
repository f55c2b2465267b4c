Run 008: equivalence of both placed netlists
============================================

The equivalence check first ran on the full outline's placed netlist alone and stayed without a
verdict: the reference's findings name an x, a read past the end of an array in the canceller,
and with the netlist free to differ there the search found no relation. The job now takes an x of
the RTL as free to take any value wherever the findings name one, and names both resets. The
synthesized netlist was then proved in 18 s, and the placed one of the full outline in about a
minute.

Once setup repair ran before detailed placement (run 007), the full outline still passed, in four
minutes, but the narrow outline's netlist exhausted the search budget after 24 minutes:

.. code-block:: text

   eq_bdu          proved, about 4 minutes
   eq_bdu_narrow   no verdict, search budget used up at 1,226 s; 675 registers of the RTL unknown

The repair had rebuilt logic cones and swapped pins in both outlines (229 cones in the full one).
We restricted it to sizing and buffering, which leaves the logic as synthesis built it. Timing
still closes at placement, and both netlists are proved in about 20 s each.

.. list-table::
   :header-rows: 1

   * - Setup repair
     - Worst slack after detailed placement, bdu / narrow
     - Worst slack on routes, bdu / narrow
     - Equivalence, bdu / narrow
   * - Free to rebuild logic
     - 1.006 / 1.084 ns
     - 0.788 / 0.797 ns
     - 4 min / no verdict
   * - Sizing and buffering only
     - 1.136 / 1.153 ns
     - 0.626 / 0.989 ns
     - 20 s / 19 s

The second row ran on a later RTL (13,491 registers), so the slacks compare only roughly.
