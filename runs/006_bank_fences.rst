Run 006: bank interfaces at their pins
======================================

The read registers of the banks stood far from their macros' pins: the median distance was up to
141 um (bank 1), and up to 87 of a bank's 149 registers sat beyond its macro's width. The
architecture wants the read register within 60 um of its pin. We fenced each bank's interface in
front of its macro's pins, across the macro's width, 8 rows deep, and kept channel B's own fence
clear of strip N's bank fences.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, bdu / narrow
     - After, bdu / narrow
   * - Setup WNS on routes
     - -0.270 / -2.446 ns
     - 0 / 0 ns (worst slack 0.109 / 0.367 ns)
   * - Global-route overflow
     - 8,622 / 14,465
     - 12,608 / 11,599
   * - Signals through the gutter beside strip M
     - 173 / 202
     - 194 / 174

.. code-block:: text

   bdu 6_detail setup_wns_ns 0.000 setup_worst_slack_ns 0.889 setup_tns_ns 0.000
   bdu 7_route setup_wns_ns 0.000 setup_worst_slack_ns 0.109 setup_tns_ns 0.000 overflow 12608
   bdu_narrow 6_detail setup_wns_ns 0.000 setup_worst_slack_ns 0.882 setup_tns_ns 0.000
   bdu_narrow 7_route setup_wns_ns 0.000 setup_worst_slack_ns 0.367 setup_tns_ns 0.000 overflow 11599
   pass  bdu  start utilization: 47.01% (1302202 um2 over 2770086 um2), 47% within 0.5%
   pass  bdu_narrow  start utilization: 51.03% (1302202 um2 over 2551988 um2), at most 56%
   FAIL  bdu  signals through the gutter beside strip M: 194, budget 150
   FAIL  bdu_narrow  signals through the gutter beside strip M: 174, budget 150

Every other floorplan item passes in both outlines (doc/flow.rst has the densities). The early
sign-off passed its sdc, constrained and exceptions checks on both placed DEFs. Hold, clock tree,
detailed routing and DRC were not run. The overflow that remains lies where channel B meets the top
of the gutter.
