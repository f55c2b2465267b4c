Run 014: reset and test trees through the ECO stage
===================================================

The flow of commit afc3ddb (gate copies by region, reset and test-enable trees, scan_en left to
repair, clock leaves sized at the tree stage, the ECO's spread pass in both outlines) ran with
``make gds`` at eight threads from synthesis. Both outlines routed without violations. Neither
finished the ECO stage, so neither reached sign-off.

Tree stage and routing
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Latest register, tree stage estimate (ns)
     - 2.625
     - 2.687
   * - Setup at the tree stage (ns)
     - 1.629
     - 1.611
   * - Diodes at the SRAM inputs
     - 35
     - not kept
   * - Global route after repair, adjusted / full tracks
     - 7,009 / 144
     - 12,310 / 1,176
   * - Detailed route
     - 0 violations
     - 0 violations

Full outline: the ECO stopped
-----------------------------

The spread pass repaired hold to the flow's margin of 0.1 ns on extracted wires. The routed repair
rounds before it had left hold at 0.027 ns, so the pass found 175 endpoints and put in 2,014 hold
buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 175 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2014 hold buffers.
   [WARNING DRT-9910] 187 violations are left after 10 rounds; the router was stopped.
   [ERROR RCX-0577] 92 faults of the layout; no parasitics are kept.

The router could not place that many cells' wires, and extraction refused the shorts. The pass now
repairs hold only where it fails (margin 0).

Narrow outline: recovery broke again
------------------------------------

After the ECO, setup at the slow corner was -3.398 ns at 194 ends, all recovery checks of the
synchronized reset. The tree had been built as designed, but repair at the tree stage and at
global route had hung ``fanout`` and ``load_slew`` buffers on its leaves, 392 of its 688 leaf
buffers drove more than registers, and the spread pass then strung 30 more on one leaf in channel
B:

.. code-block:: text

   0.53    7.26 ^ clk_reset_tree_0_751/X (sg13g2_buf_2)
   0.41    7.67 ^ load_slew30639/X (sg13g2_buf_8)
   ...
   0.13   12.90 ^ load_slew27506/X (sg13g2_buf_1)

The reset and test-enable trees are now held from repair (their cells and nets are marked do not
touch). Their buffers drive at most eight loads each and are sized by the group's span, so they
meet the slew limit by construction.

Insertion delay on the routed layout
------------------------------------

On the narrow outline's ECO layout, the insertion check gave 3.304 ns at the slow corner, at
``u_seq.epoch_stamp[21]``, 15 clock pins over 3.0 ns and a register mean of 2.285 ns. The epoch
gate drove 45 fF at a slew of 0.24 ns. The next latest, ``u_report.header[60]`` at 3.034 ns, came
0.59 ns later than on the tree stage's estimates: the net from ``clkbuf_3_0_0_clk`` in channel A to
a buffer in channel B crosses strip M, and the router took it through the gutter, 2.6 mm long and
0.41 pF against 0.20 pF estimated (0.62 ns for the next stage against 0.24). A clock gate whose
output is slower than the tree's aim now gets a buffer.

Not checked
-----------

Neither layout went to sign-off, and the figures above come from the flow's own reports and the
insertion check.
