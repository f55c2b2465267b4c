Run 012: both revisions to GDS and a whole sign-off each, after the RTL fix
==========================================================================

From the RTL of commit e205bd7 (frozen), the bench of commit f02a58b and the flow of run 011's
decision, make gds took both outlines to GDS at eight threads. The full outline's layout is that of
commit 45da683 (the ECO stage with its spread repairs and clock-leaf sizing); the narrow outline's
is that of commit 28ec861, which skips those repairs in that outline (below). Each final layout had
one whole sign-off run with --record, the full outline at 7 cores (bdu) and the narrow one at 8
(bdu_narrow), partly side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Worst setup slack after the ECO stage, slow corner (flow)
     - 1.141 ns
     - 0.607 ns
   * - Worst hold slack after the ECO stage, slow / fast (flow)
     - 0.210 / 0.036 ns
     - 0.240 / 0.096 ns
   * - Latest register clock arrival, slow corner, after the clock tree stage (estimates)
     - 3.320 ns
     - 3.402 ns
   * - SRAM clock advance over the bank registers, slow / fast (estimates)
     - 1.78 / 0.68 ns
     - 1.56 / 0.64 ns
   * - Buffers at clock gate outputs / diodes at SRAM inputs
     - 29 / 5 (10 diodes in the final layout)
     - 29 / 28 (56)
   * - Global-route overflow after repair, adjusted / full tracks
     - 9,117 / 55
     - 9,543 / 139
   * - Router violations, antenna and wiring faults at the finish
     - 0, 0, 0
     - 0, 0, 0

Sign-off lines
--------------

.. code-block:: text

   bdu
   OPEN  electrical   slew/func/slow_1p08V_125C: 1 pins over; worst u_buffer.g_bank[8].u_bank._1272_/A1 2.668 ns (at most 2.507)
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  rtl          registers: 9 of 13101 registers' next states differ from the RTL: u_bch.syndrome, u_bch.operand[0] ...
                      note: 42 registers of the RTL have no partner: u_capture.target[0], u_capture.target[1], u_bch.syndrome[9] ...
                      note: 24 registers of the final netlist have no partner: u_bch.syndrome[0][0], u_bch.syndrome[0][1] ...

   bdu_narrow
   OPEN  electrical   slew/func/slow_1p08V_125C: 6 pins over; worst u_buffer.g_bank[11].u_bank.u_read_gate.u_gate/SCE 2.712 ns (at most 2.507)
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk: 0.61803 ns (at most 0.5), u_report.rpt_data[59]$_DFF_PP0_/CLK at 3.623, mean 3.005; 51 of 254 port registers over
   FAIL  clocks       slew/func/typ_1p20V_25C: 639.62 ps (at most 150), u_acq.g_entry[7].start[0]$_DFF_P_/CLK; 30 of 13115 pins over

Diagnosis
---------

- The RTL comparison fell from 629 registers (run 010) to 9, all in the BCH decoder. Its notes
  show why: the RTL side names the syndrome registers as one flat vector (u_bch.syndrome[9] and
  on), the netlist as a two-level array (u_bch.syndrome[0][0] and on), so the check pairs only some
  of them, and the equivalence check proves the netlist equal.
- bdu electrical: one net from load_slew28238 is routed 4.9 mm, with detours by the router to the
  north edge around the crowded channel B; the ECO stage's repairs left it.
- In the narrow outline the ECO stage's spread repairs (repair_design on the spread parasitics)
  strung slew buffers on the reset tree: setup went from 0.706 ns after the routed rounds to
  -0.917 ns at 78 ends after the first spread pass, -3.7 ns after both and -4.2 ns with timing
  repair after them. That outline keeps the routed rounds alone, which leaves the test-enable nets
  of the clock gates over the slew limit (electrical) and the clock leaves unsized: 30 register
  clock pins over 150 ps at the typical corner, and the report unit's output registers 0.62 ns
  after the mean arrival.
- Without the clock-leaf sizing the full outline had 53 register clock pins over 150 ps at the
  typical corner (up to 235 ps); with it, and the clock gate buffers, its clocks check passes.
- The scan shift check failed on both outlines at first: setup repair put two inverters between
  some registers and the next scan input, which its tracer did not follow, although the
  simulation shifted every chain at its full length. The tracer now follows inverter pairs
  (commit f111b81); all eight chains pass in both outlines.
- A make call with another thread count reran the full outline's stages at four threads after its
  sign-off had read them; the final DEF, netlist and database came out with the same sizes in
  bytes, and the GDS was not rewritten. The routed picture doc/bdu_routed.png is of that rerun.
  After the flow's shared procedures went in, make gds at eight threads rebuilt both outlines to
  final DEFs identical to those that sign-off read (sha256 without the DATE line), so the full
  outline's layout at four and at eight threads is the same.

Verdicts
--------

bdu: SIGNOFF OPEN, 27 checks passed, open rtl and electrical (both on the pending list), after
about 125 minutes. Sign-off figures: setup slack 1.250 ns and hold slack 0.029 ns (fast corner),
mean clock arrival 3.012 ns at the slow corner, register clock slew 126 ps at the typical corner,
DRC 0, LVS pass, static IR drop 0.67 mV (0.06%), 40.0 mW on the workload's activity.

bdu_narrow: SIGNOFF FAIL, 26 checks passed, failed clocks, open rtl and electrical, after about
120 minutes. The clocks row was added to the pending list while the run went on, after the check
had been judged. Sign-off figures: setup slack 0.523 ns, hold slack 0.092 ns (fast corner), mean
clock arrival 3.005 ns, register clock slew 640 ps at the typical corner, port skew 0.634 ns,
DRC 0, LVS pass, static IR drop 0.58 mV (0.05%), 39.5 mW.
