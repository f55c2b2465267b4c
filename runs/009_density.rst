Run 009: placement density, setup repair on routes, link count
==============================================================

On one netlist (13,115 registers) we compared a placement density of 0.60 with 0.50. The fences
are sized at the same density, so at 0.50 they grow too.

.. list-table::
   :header-rows: 1

   * - Density
     - Overflow, bdu / narrow
     - Worst slack on routes, bdu / narrow
   * - 0.60
     - 8,566 / 6,808
     - 1.037 / 1.089 ns
   * - 0.50
     - 6,205 / 6,842
     - 0.816 / 1.095 ns

On an earlier netlist 0.50 had also cut the overflow (8,643 / 9,326 to 4,801 / 5,619) but left the
narrow outline 1.134 ns short on routes, on a path inside the canceller. The route stage now
repairs setup on its estimates, sizing and buffering only, and reroutes what it touched; with it
both outlines close on routes. We kept 0.50.

The taller link fences at 0.50 showed a fault of the gutter count: a link bit whose registers sat
deep in their fences spanned less than nine tenths of strip M and was not counted. The check now
counts every bit between the link's two ends beside strip M.

.. code-block:: text

   bdu 6_detail setup_wns_ns 0.000 setup_worst_slack_ns 1.092 setup_tns_ns 0.000
   bdu 7_route setup_wns_ns 0.000 setup_worst_slack_ns 0.816 setup_tns_ns 0.000 overflow 6205
   bdu_narrow 6_detail setup_wns_ns 0.000 setup_worst_slack_ns 1.118 setup_tns_ns 0.000
   bdu_narrow 7_route setup_wns_ns 0.000 setup_worst_slack_ns 1.095 setup_tns_ns 0.000 overflow 6842
   pass  bdu  start utilization: 47.01% (1302765 um2 over 2771240 um2), 47% within 0.5%
   pass  bdu_narrow  start utilization: 51.03% (1302765 um2 over 2553142 um2), at most 56%
   FAIL  bdu  signals through the gutter beside strip M: 251, budget 150
   FAIL  bdu_narrow  signals through the gutter beside strip M: 197, budget 150

Both placed netlists were proved equal to the RTL, and the early sign-off passed its sdc,
constrained and exceptions checks on both placed DEFs. Every other floorplan item passes. Not run:
hold, the clock tree, detailed routing and DRC.
