Run 010: both revisions to GDS and a whole sign-off
===================================================

From the RTL of commit c175971 and the func constraints of commit 6c75b30, make gds took both
outlines through the clock tree, detailed routing, the ECO stage, the finish and the GDS with no
router violation. Each final layout then had one whole sign-off run at 8 and 6 cores (bdu_full1
and narrow_full1, about 140 minutes each, side by side). Both end in SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Worst setup slack after the ECO stage, slow corner
     - 0.070 ns
     - 0.235 ns
   * - Worst hold slack, slow / fast, func and shift
     - 0.181 / 0.089 ns
     - 0.239 / 0.097 ns
   * - Insertion delay of clk, slow corner, latest register
     - 3.297 ns
     - 3.215 ns
   * - SRAM clock advance over the bank registers, slow / fast
     - 1.81 / 0.77 ns
     - 1.70 / 0.72 ns
   * - Global-route overflow, adjusted / full tracks
     - 11,020 / 476
     - 10,991 / 123
   * - Router violations
     - 0
     - 0

.. code-block:: text

   FAIL  antenna   net19127 on Metal3 at u_buffer.g_bank[5].u_bank.u_sram.u_macro/A_BIST_ADDR[3] (ratio 243.36, at most 200.00)
   FAIL  clocks    port_skew/func/slow_1p08V_125C/clk: 0.61108 ns (at most 0.5), u_seq.g_entry[4].start[2]$_DFF_PP0_/CLK at 3.595, mean 2.984
   FAIL  clocks    slew/func/typ_1p20V_25C: 187.03 ps (at most 150), u_buffer.u_north.last[2][4]$_DFFE_PP_/CLK; 32 of 13115 pins over
   FAIL  mutants   70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
   FAIL  rtl       629 of 13102 registers' next states differ from the RTL: u_buffer.g_bank[0].u_bank.address[0] ...
   FAIL  goals     bench_test_cycles: 129 (at most 128)
   PASS  drc, lvs, ir, power, gatesim, routing, slack, electrical, equiv, crossings, coverage, bench
   SIGNOFF FAIL bdu (not signed off): 24 passed; failed: mutants, rtl, antenna, clocks, goals, record
   FAIL  electrical  bdu_narrow slew/func/slow_1p08V_125C: u_buffer.g_bank[1].u_bank.u_sram.u_macro/A_CLK 0.963 ns (at most 0.5952)
   SIGNOFF FAIL bdu_narrow (not signed off): 23 passed; failed: mutants, rtl, antenna, clocks, electrical, goals, record

The routed bdu outline is in doc/bdu_routed.png: the wiring fills channels A and B and the
gutter between columns 2 and 3.

Causes that were read:

- The tree aims at 150 ps of clock slew only at the slow corner and on estimated wires, so the
  extracted typical corner is over on leaves behind clock gates. The same late branches, far from
  the west clock pin in channel B and the north gutter, set the insertion delay and port skew.
- The SRAM clock branch arrives 1.8 ns ahead of the registers at the slow corner, not the planned
  0.4 ns, since the branch carries only the trunk's delay. Hold into the macros still passes.
- The SRAM pins' own Metal2 and Metal3 count towards the antenna ratio at sign-off and not in the
  flow's check, so no diode went in on those two nets.
- In bdu_narrow one leaf of the SRAM clock branch drives too long a wire to bank 1.

Not done: no fix was run; the rtl item's cause in synthesis was not read; the runs were made
without --record.
