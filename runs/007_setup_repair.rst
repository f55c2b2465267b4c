Run 007: setup repair at placement
==================================

A new RTL commit lengthened a comparator chain in the sequencer, and the full outline missed setup
after detailed placement, on a path of some sixty gates inside ``u_seq``:

.. code-block:: text

   Startpoint: u_seq.ref_start[1]$_DFF_PP0_
   Endpoint: u_seq.check_close$_DFF_PP0_
   bdu 6_detail setup_wns_ns -0.673 setup_tns_ns -0.673
   bdu 7_route setup_wns_ns -1.739 setup_tns_ns -1.739 overflow 8725

Until then placement had only the repairs of timing-driven global placement and the design repair
for slew, capacitance and fanout. We added setup repair on the placed wires ahead of detailed
placement. In the full outline it rebuilt 229 logic cones, resized 2,172 cells, removed 2,788
buffers and inserted 1,863, which also eased the routes (tools/README.rst keeps the log lines).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, bdu / narrow
     - After, bdu / narrow
   * - Setup WNS after detailed placement
     - -0.673 / 0 ns
     - 0 / 0 ns (worst slack 1.006 / 1.084 ns)
   * - Setup WNS on routes
     - -1.739 / 0 ns
     - 0 / 0 ns (worst slack 0.788 / 0.797 ns)
   * - Global-route overflow
     - 8,725 / 11,536
     - 5,209 / 6,748
   * - Equivalence of the placed netlist
     - proved in about 1 minute
     - proved in about 4 minutes

The repair put inverters on some register outputs that also feed the next scan data pin, so the
floorplan check now follows inverters as well as buffers along a chain; all 13,081 registers are
still in the eight chains.

.. code-block:: text

   pass  bdu  registers in chains: 13081 of 13081 []
   FAIL  bdu  signals through the gutter beside strip M: 164, budget 150
   FAIL  bdu_narrow  signals through the gutter beside strip M: 169, budget 150

The equivalence check proved the placed, stitched netlist of ``bdu`` equal to the RTL with
``scan_en`` held at 0 and both resets named.

Not run: hold, the clock tree, detailed routing and DRC. The early sign-off passed its sdc,
constrained and exceptions checks on both placed DEFs.
