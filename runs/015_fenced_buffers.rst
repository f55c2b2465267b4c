Run 015: trees held from repair, both outlines short of sign-off
================================================================

The flow of commit 4347f8a (run 014's flow with the reset and test-enable trees held from repair,
hold repaired in the ECO's spread pass only where it fails, and a buffer at every clock gate whose
output is slower than the tree's aim) ran with ``make gds`` at eight threads from the placement of
run 014. Neither outline reached a layout for sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Latest / mean register, tree stage estimate (ns)
     - 2.618 / 2.406
     - 2.423 / 2.181
   * - Setup / hold at fast, tree stage (ns)
     - 1.714 / 0.100
     - 1.587 / 0.093
   * - Diodes at the SRAM inputs
     - 2
     - 33
   * - First global route, adjusted
     - 6,566
     - 14,988
   * - After repair on global routes, adjusted / full tracks
     - 10,998 / 526
     - 16,578 / 1,705
   * - Detailed route
     - 0 violations
     - 410 violations and 343 antenna violations after 20 minutes: stopped
   * - After the ECO, setup / hold / slew / capacitance misses
     - 1 / 24 / 20 / 7
     -

Full outline
------------

The insertion check on the routed layout before the ECO gave 3.167 ns at the slow corner, at
``u_buffer.sub_stage[5][6]``, with 102 clock pins over 3.0 ns and a register mean of 2.407 ns. The
tree's leaf ``clkbuf_leaf_62_clk`` drove 0.412 pF, and the stage after it took 0.80 ns:

.. code-block:: text

     5    0.412    0.122    0.208    7.546 v clkbuf_leaf_62_clk/X (sg13g2_buf_8)
     4    0.026    0.085    0.798    8.344 v clkbuf_9_10__f_clk/X (sg13g2_buf_4)

After the ECO, setup failed at one SRAM input and hold at the scan inputs of sequencer entry
registers (-0.46 ns at the fast corner). The SRAM input's hold buffer stood in channel A, 800 um
from both its driver and bank 2's pin in channel B:

.. code-block:: text

   hold30219 A net u_buffer.g_bank[2].u_bank.write_data[54] wire 4056 um: Q at (598, 1751), hold30219/A at (707, 958)
   hold30219 X net net30003 wire 3229 um: hold30219/X at (710, 958), A_DIN[54] at (684, 1781)
   u_buffer.g_bank[2].u_bank.u_sram.u_macro/A_DIN[54]    0.60    5.10   -4.50 (VIOLATED)

Cause
-----

A fence holds its units' cells and no other. Channel B's fence leaves three free rows along strip
M for the clock and repair buffers of its registers. The gate copies, the trees and the tree
stage's repairs filled them, so every cell added later for channel B's registers or strip N's
SRAM pins was legalized across strip M into channel A. The narrow outline's detailed route failed
over the SRAMs of strip M for the same reason (the router's note: most wires over bank 4's SRAM),
with 1,705 tracks of overflow at full capacity against 144 in run 014's full outline.

Fix
---

After the trees, the tree stage's repairs, the repair on global routes and the ECO's spread pass,
a cell outside every fence whose loads all lie in one fence joins it, and one that drives only
SRAM pins joins its driver's fence (run 016).

Not checked
-----------

Neither layout went to sign-off. The equivalence of a netlist with gate copies was tried on the
tree stage's netlist of run 013 in both of the equivalence check's settings for copied clock gates
(tools/README.rst): both ended without a verdict after 1,500 s.
