Run 017: cells at the SRAM inputs in their bank's fence, third sign-off
=======================================================================

The flow of commit a6bc3db (run 015's flow, and a cell that drives SRAM pins alone joins the fence
of its driver after the tree stage's repairs, after the repair on global routes and in the ECO's
spread pass) ran with ``make gds`` at eight threads from the placement of run 014. Both outlines
reached GDS, and each went through a whole sign-off run with ``--record``, side by side at seven
cores each, with pending rows as they stood when each check was judged (see below).

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Cells at SRAM inputs joining their driver's fence: tree stage, global route, ECO
     - 506, 343, 274
     - 761, 137, 115
   * - Latest / mean register, tree stage estimate (ns)
     - 2.617 / 2.406
     - 2.423 / 2.181
   * - SRAM branch's advance over the bank registers, slow / fast, tree stage (ns)
     - 1.165 / 0.424
     - 0.975 / 0.370
   * - Diodes at the SRAM inputs
     - 2
     - 5
   * - First global route, adjusted
     - 5,114
     - 13,375
   * - After repair on global routes, adjusted / full tracks
     - 6,906 / 37
     - 12,832 / 803
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Before the ECO, misses of setup / hold / slew / capacitance
     - 0 / 14 / 19 / 5
     - 5 / 118 / 42 / 8
   * - After the ECO
     - 0 / 0 / 0 / 0
     - 0 / 0 / 9 / 0
   * - Setup / hold slow / hold fast after the ECO (ns)
     - 0.032 / 0.264 / 0.058
     - 0.591 / 0.287 / 0.005
   * - Finish: router violations, antenna violations, wiring faults
     - 0, 0, 0
     - 0, 0, 0

The nine slew misses left in the narrow outline are eight reset pins of sequencer registers on one
leaf of the reset tree (2.75 ns against 2.51 ns), which the tree's hold from repair keeps as it
stands, and one logic pin (``u_buffer._3919_/B1``, 4.27 ns).

Overflow at full capacity, from the congestion report of the last global route before detailed
routing (gcell edges summed by region):

.. list-table::
   :header-rows: 1

   * - Region
     - bdu
     - bdu_narrow
   * - Over strip M's SRAMs, x 0 to 600 um
     -
     - 387
   * - Over strip M's SRAMs, x 2,400 to 3,000 um
     - 6
     - 234
   * - Over strip M's SRAMs, x 1,800 to 2,400 um (gutter's east side)
     - 11
     -
   * - Channel B, x 1,800 to 2,400 um
     - 17
     -
   * - Elsewhere
     - 3
     - 182
   * - Total (on gcell edges of no capacity)
     - 37 (28)
     - 803 (745)

Nearly all of it lies on gcell edges over SRAMs, where the global router lets nets between
channel A and channel B cross strip M rather than go round through the gutter, which the detailed
router then does.

Insertion delay
---------------

``scripts/insertion_delay.tcl`` on the final layouts, latest clk arrival at the register and SRAM
clock pins with the 5% derate:

.. list-table::
   :header-rows: 1

   * - Corner
     - bdu
     - bdu_narrow
   * - slow
     - 3.144 ns (``u_buffer.g_bank[5].u_bank.read_data[12]``), 58 pins over 3.0 ns: FAIL
     - 2.970 ns (``u_buffer.g_bank[5].u_bank.read_data[38]``), none over: pass
   * - typical
     - 2.042 ns
     - 1.950 ns
   * - fast
     - 1.400 ns
     - 1.365 ns
   * - Register mean, slow
     - 2.416 ns
     - 2.262 ns
   * - Earliest SRAM clock pin, slow
     - 1.458 ns
     - 1.353 ns

Run 012 gave 3.731 and 3.821 ns at the slow corner.

Hand-off views
--------------

``make handoff`` wrote every view of both revisions from the final databases. The Liberty check
compared 250 arcs at each corner of each revision and passed, the largest difference 6 ps
(``rpt_data[21]``, narrow outline, slow corner). The abstract comparison passed: cut 90.410 um,
36 west, 66 east, 21 south and 21 north pins.

RTL register comparison
-----------------------

The ``rtl`` check stays open on a fault of the sign-off command, as in run 012: it pairs a netlist
register that has no exact name in the RTL with an RTL net by a key of letters and digits alone,
so it takes the netlist's ``u_bch.syndrome[2][1]``, ``[2][5]`` and ``[2][7]`` (bits of S5) for the
RTL nets ``u_bch.syndrome_2[1]``, ``[5]`` and ``[7]``, which are plain copies of S1's bits 7, 5 and
6. These pairs differ, the check then takes the syndrome bits for a recoded register, and the
operand registers that read them are left unmatched. A copy of the RTL with only ``syndrome_2``
and ``syndrome_4`` renamed passed the check against run 012's final netlist (13,000 of 13,118
registers proved, no difference in 64 random runs of 20,000 cycles). The registers without a
partner, as the check names them:

.. list-table::
   :header-rows: 1

   * - Side
     - Registers
     - Reason
   * - RTL, 24
     - ``u_bch.syndrome[40..47]`` (S1), ``[24..31]`` (S5), ``[8..15]`` (S9)
     - the mispairing above
   * - RTL, 16
     - ``u_seq.entry_age[0..15]``
     - the RTL's ``measure_age[15:0]``, named by the check after ``entry_age``, which passes them
       through; synthesis removed them as unused, since their only reader compares
       ``entry_age`` with 196,608 and depends on bits 31 to 16 alone
   * - RTL, 2
     - ``u_capture.target[0]``, ``[1]``
     - removed by synthesis as unused: every stamp ends in two zero bits, so they cannot change
       the sign of ``target - scan_stamp``, their only reader
   * - Netlist, 24
     - ``u_bch.syndrome[0][*]``, ``[2][*]``, ``[4][*]``
     - the mispairing above
