Run 009: clock tree and the SRAM branch
=======================================

The clock tree stage started from the placement of run 007 in both outlines. We built four trees in
the full outline before the narrow one, each judged by its arrivals at the slow corner after repair
and by the hold repair it left behind.

The tree builder first took its own spacing of 150 um between buffers. Crossing the 5 mm from the
west clock pin to the far end of channel B, the trunk alone was about 30 cells deep, and the tree
came out 51 cells deep and 5.3 ns late:

.. code-block:: text

   [WARNING CTS-0916] -distance_between_buffers is taken as 151.2 um. Less would only make the tree deep.
   [INFO CTS-0102]  Path depth 38 - 51
   [INFO CTS-0901]  Latency 3771.2 - 4745.1 ps, skew 973.9 ps, largest slew at a register 131.7 ps

At 500 um, with skew bounded to 0.3 ns and none given to data paths, the depth halved. At 800 um, with
a slew limit of 0.25 ns on every clock net, the depth fell to 17 and the latest register to 2.9 ns.
The limit keeps the loads of the clock gates small, which come in one size only.

That tree still hung the SRAM clock pins on the register tree, with the advance of 0.4 ns given to the
builder as skew. It built about 0.5 ns at the slow corner, but an advance made of cell delays shrinks with
them, and at the fast corner it was 0.13 to 0.2 ns. Before hold repair, 858 SRAM input pins missed hold
at the fast corner and 863 at the slow one, where the SRAM's hold tables reach 0.85 ns. Hold repair then
put about 1,100 delay cells in front of the SRAM pins, the most crowded rows of the block. We measured
global-route overflow after each step of the stage on that tree:

.. list-table::
   :header-rows: 1

   * - After
     - Overflow
   * - detailed placement (run 007)
     - 5,319
   * - clock tree
     - 5,044
   * - slew and capacitance repair
     - 5,629
   * - setup repair
     - 7,822
   * - hold repair, margin 0.1 ns at both corners
     - 20,188

The SRAM clock pins now leave the clk net before the register tree is built, and get a tree of their
own from a buffer beside the clock pin, so that they see only the trunk's delay. The register tree is
balanced without them. The advance became 1.5 ns at the slow corner and 0.6 ns at the fast one, where the
SRAMs' hold of 0.36 to 0.42 ns binds. No SRAM input pin missed hold at either corner before repair, and
hold repair put in about 300 cells. The read path gains the advance. The SRAM inputs kept over 8 ns of
setup slack.

.. list-table:: Full outline, slow corner, estimated wires, after the stage's repair
   :header-rows: 1

   * - Tree
     - Clock buffers
     - Depth
     - SRAM pins, mean (ns)
     - Bank registers, mean (ns)
     - Latest register (ns)
     - Hold cells
   * - Builder's spacing, skew free
     - 3,506
     - 38 to 51
     - 4.13
     - 4.65
     - 5.33
     - 1,842
   * - 500 um, skew 0.3 ns
     - 2,773
     - 19 to 25
     - 2.42
     - 2.94
     - 3.70
     - 1,560
   * - 800 um, clock slew 0.25 ns
     - 2,665
     - 11 to 17
     - 1.92
     - 2.46
     - 2.90
     - 1,137
   * - SRAM pins on a tree of their own
     - 2,700 and 31
     - 16 to 18, and 9
     - 1.23
     - 3.05
     - 3.36
     - 298

The last row is the tree of the routed runs (run 010), built after a buffer was put on every port.
The same settings had given 2.41 to 2.84 ns at the builder's estimate and 3.02 ns after repair
before the port buffers went in, so about 0.3 ns of the latest register's time comes and goes with
small changes of the placement. In the narrow outline the latest register is at 3.15 ns and the SRAM
pins at 1.14 ns on average.

The latest registers sit behind clock gates far from the clock pin: the holding registers of the ring
under the north pins, and the write-data registers of the bank interfaces in channel B. A gate adds
0.45 ns and its own subtree 0.5 to 0.6 ns. The insertion delay, the latest arrival at the slow corner
with derates, misses the limit of 3.0 ns by 0.15 ns in the narrow outline and 0.36 ns in the full one;
sign-off's mean arrival is 2.66 ns in the full outline (run 010).

Not done: a tree that brings the gated branches earlier, such as a trunk to the north gutter and
channel B of its own, or clock gates copied to their register groups. The advance at the fast corner rests
on estimated wires in the full outline; the routed figures are in run 010.
