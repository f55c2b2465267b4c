Runs 018 and 019: two trials from run 017's routed databases, both dropped
===========================================================================

Both ran ``make gds`` at eight threads on the flow of commit 9a33818 with one change each, and
each was judged on the flow's own figures and, for run 019, the insertion check. Neither went to
sign-off.

Run 018: tree cells locked during repairs
-----------------------------------------

Cause read first: in run 017's narrow outline, a reset-tree leaf (``clk_reset_tree_0_213``) stood
680 um south of its eight sequencer registers across strip M. Probes of the tree stage showed that
the slew repair (``repair_design``) after the trees were built moved the leaf, with some 80 cells
of bank 2's input logic and tie cells, from the north edge of strip M to its pin edge in the
south. The trial locked every cell of the reset and test-enable trees during the repairs of the
tree stage, of the global-route stage and of the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Tree cells locked at the tree stage
     - 1,025
     - 1,012
   * - Setup on global routes (ns)
     - -1.738
     - 0.879
   * - Global route after repair, adjusted / full tracks
     - 9,746 / 146 (run 017: 6,906 / 37)
     - 15,809 / 3,474 (run 017: 12,832 / 803)
   * - Detailed route
     - 0 violations
     - 2,039 violations and 294 antenna violations after 6.5 minutes: failed

Dropped. The narrow outline's leaf is mended in the ECO instead (run 020).

Run 019: clock drivers sized to a 0.15 ns aim in the ECO
--------------------------------------------------------

An attempt at the main-clock insertion delay of the full outline (3.138 ns after run 020's ECO):
the clock paths to the latest registers (banks 1 and 5 ``read_data``) have stages of 0.3 to
0.35 ns where a buffer drives 0.17 to 0.62 pF of detoured wire. The ECO's spread pass sized every
clock driver whose loads see more than 0.15 ns of slew, in place of 0.2 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Clock drivers sized up / still over the aim
     - 170 / 27
     - 155 / 9
   * - Misses after the ECO (setup / hold / slew / capacitance)
     - 0 / 192 / 0 / 1
     - 0 / 0 / 0 / 0
   * - Setup / hold slow / hold fast after the ECO (ns)
     - 0.077 / -0.522 / -0.376
     - 0.615 / 0.176 / 0.036
   * - Insertion delay, slow, latest (``make insertion-check``)
     - 3.640 ns (``u_buffer.u_north.cap_data[5]``), 105 pins over
     - 2.976 ns, none over
   * - Register mean, slow
     - 2.259 ns
     - 2.209 ns

The mean fell by 0.16 ns, but the sized drivers moved other branches later and broke hold by
0.52 ns. Dropped: the fourth attempt at the insertion delay (runs 013 to 017 hold the others).
