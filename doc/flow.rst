Floorplan and layout flow
=========================

This note derives the BDU's floorplan from the measured cell areas and records what the flow
reaches through global routing in both outlines, ``bdu`` and the narrow revision ``bdu_narrow``.
The figures come from run 009 (runs/009_density.rst) on the complete RTL at its default
``LANES``. The flow's stages and the make targets that run them are listed at the end.

Die
---

Starting utilization counts the standard cells at the start of placement: the synthesized cells
with every register swapped for its scan twin and one tie cell for each tied pin. The floorplan
stage computes this area from the netlist before it sizes the die.

.. list-table:: Standard-cell area at the start of placement
   :header-rows: 1

   * - Part
     - Area (um2)
   * - Synthesized cells (13,115 registers, 57,591 cells)
     - 1,063,990
   * - Scan flops in place of plain flops
     - 190,367
   * - One tie cell for each tied pin (SRAM ties and unreset flops)
     - 48,350
   * - Total
     - 1,302,707

At 47% this area needs 2,771,717 um2 of core outside the macros. With the twelve macros
(5,899,603 um2) the core is 8,671,320 um2. We keep a margin of 4.80 um (ten sites) at the west and
east and 3.78 um (one row) at the south and north, take a whole number of rows for the core height
and solve the width from the area. The die is 3,616.32 x 2,411.64 um, an aspect ratio of 1.4995.
The measured utilization of the placed block is 47.01%.

The narrow revision moves the east edge west by 2.5% of the width, 90.41 um, to 3,525.91 um. Its
utilization is 51.03%, within the 56% that the specification allows.

The cell area is 1.56 times the architecture's estimate of 0.68 mm2, so the die is 271 um wider
and 182 um taller than first estimated, and the gutter is far wider (below).

Macros and gutter
-----------------

The macros are 784.48 x 626.70 um with all signal pins on their lower edge in R0. Strip S is
flipped (MX) so that its pins face north into channel A, and strips M and N stay in R0 with their
pins facing south into channels A and B. Bank ``B`` is in column ``B div 3`` and strip ``B mod 3``.

Columns 1 and 2, and columns 3 and 4, stand 4 um apart. The macros fill the narrow outline's core
from edge to edge, which leaves the gutter between columns 2 and 3 at 370.08 um (rounded down to
whole sites). The full outline keeps the macros in the same places and has 90.41 um more on its
east side. Columns start at x = 4.80, 793.28, 1,947.84 and 2,736.32 um.

Each macro has a placement keep-out of 5 um on its pin edge and 2 um on the others. Rows stop 2 um
from every macro and blockages widen that to 5 um on the pin edge.

Channels
--------

The three strips take 1,880.1 um of the 2,404.08 um core height, which leaves 523.98 um for the
two channels. The split first follows the planned cells of each channel, with every unit not fenced
elsewhere counted into channel A. That gave channel B 89 um, whose horizontal layers overflowed at
global route (run 005): strip N's pins, the east pins and the link's end all meet there. Channel B
therefore gets at least 150 um, and channel A takes the rest.

.. list-table:: Channel heights
   :header-rows: 1

   * - Channel
     - Height (um)
     - Planned cells (um2)
     - Planned density
   * - A, between strips S and M
     - 374.22
     - 822,384
     - 62.6%
   * - B, between strips M and N
     - 149.76
     - 149,577
     - 29.1%

Channel A's planned density is above the 50% that placement aims at, so part of its logic spreads
into the gutter beside strips S and M, which is the plan's reason for the gutter holding cells.

Regions
-------

The placer closes every region that holds cells to all other cells, clock and repair buffers
among them. Each fence therefore takes only the room its units need at the placement density of
50%, and channel A, which holds most of the logic and will hold most of the clock tree, is not
fenced.

.. list-table:: Fences
   :header-rows: 1

   * - Fence
     - Units
     - Place
     - Area (um2)
   * - Bank interfaces, one each
     - ``u_buffer.g_bank[B]``
     - in front of the bank's pins, across its width, 10 rows deep
     - 29,653 each
   * - Link, south end
     - ``u_buffer.u_south_link``
     - across the gutter at its mouth on channel A
     - 16,605
   * - Link, north end
     - ``u_buffer.u_north.u_link``
     - across the gutter at its mouth on channel B
     - 22,141
   * - BCH decoder
     - ``u_bch``
     - middle of the gutter beside strip M, between the link ends
     - 76,254
   * - SRAM self-test
     - ``u_mbist``
     - middle of the gutter beside strip S, over the south pins
     - 12,534
   * - Ring
     - ``u_ring``
     - the whole gutter beside strip N, under the north pins
     - 229,422
   * - Channel B
     - ``u_seq``, ``u_report``, ``u_buffer.u_north``
     - channel B, less three rows along strip M and the strip N bank fences
     - 337,661

The bank fences keep each read register within a few rows of its macro's pins. Without them the
median register stood up to 141 um from its pins and many sat beyond their macro's width (run 006).
The link's two ends at the mouths of the gutter make each link bit run the gutter's length once,
between registers. The ring's fence fills its stretch of the gutter, which lies beyond channel B
and is no place for channel A's overflow: left open, it drew 40% of the acquisition's cells.

.. list-table:: Density at the start of placement (cells of the start netlist at their first placed positions)
   :header-rows: 1

   * - Region
     - bdu
     - bdu_narrow
   * - Channel A
     - 51.1%
     - 57.6%
   * - Channel B
     - 35.2%
     - 36.0%
   * - Gutter beside strip S
     - 52.0%
     - 60.9%
   * - Gutter beside strip M
     - 51.7%
     - 54.3%
   * - Gutter beside strip N
     - 18.2%
     - 18.2%
   * - East side beside strips S, M and N
     - 56.2%, 53.9%, 54.6%
     - none

Every region starts below the 65% limit.

Gutter signals
--------------

We count a signal as passing the gutter beside a strip when its pins span at least nine tenths of
the strip's height and it joins more than one unit. A signal is a net together with the nets behind
the buffers and inverters that it drives, so a repeater does not split it. Every bit between the
link's two ends counts beside strip M, wherever in their fences its registers sit. In the narrow
outline the gutter is the only vertical way past the strip, and in the full outline the east side
is a second one, so there the count is an upper bound.

.. list-table:: Signals through the gutter
   :header-rows: 1

   * - Beside strip
     - Budget
     - bdu
     - bdu_narrow
   * - S
     - 40
     - 19
     - 19
   * - M
     - 150
     - 251
     - 197
   * - N
     - 40
     - 22
     - 21

Beside strip M the budget is missed in both outlines. The link alone is 124 bits. In the narrow
outline a further 56 signals join the sequencer or the report unit in channel B to units in channel
A directly, 10 join strip N's bank interfaces or the north buffer to channel A, and 4 are the
ring's. The direct connections to the sequencer and the report unit are the RTL's, not the
layout's, and are the first place to recover the budget. A logic cell in the gutter still splits a
signal in two, so cells placed there can hide part of the traffic; we left the gutter open to
channel A's overflow because closing it raised the count (run 004).

Pins
----

West pins lie on channel A, east pins on channel B, and north and south pins on the gutter, each
edge in interface order: west and east from north to south, north and south from west to east, and
buses from the highest bit. West and east pins are on Metal3, north and south pins on Metal4, on a
pitch of whole tracks centred in their span. In the narrow revision the east pins move with the
edge and keep their heights, and the north, south and west pins keep their coordinates.

Power grid
----------

Metal1 rails under the rows join TopMetal1 straps, 3 um wide on a 38.76 um pitch, by stacked vias.
The TopMetal1 straps are the block's supply pins, so that both supplies cross every stretch of rows
wider than 39 um, the gutter and the east side among them. Over each macro, Metal5 straps 2 um wide
on a 40 um pitch cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and reach
the TopMetal1 straps. Metal5 stays free for signals in the channels and TopMetal2 is not used.

Scan
----

Every register is swapped for a mux-D scan flop after the floorplan, before the grid. After global
placement the registers are stitched into seven chains on ``clk`` and one on ``ring_clk``, by a
serpentine over 60 um bands of the core. A register whose output feeds only the data pin of one
register of the same clock under the same parent instance is chained straight into it, so a
synchronizer's first stage is always followed by its second and no chain ends on it. The clk
chains hold about 1,831 registers each and the ring chain 264. ``scan_en`` gets its buffer tree from the
design repair after stitching.

Timing and routing
------------------

Timing is at the slow corner with the functional constraints: 0.33 ns of setup uncertainty, 5%
early and late derates on cells and nets, scan flops and clock gates in, and ideal clocks with the
SRAM clock pins 0.4 ns ahead of the registers (the planned early branch).

.. list-table:: Results of run 009
   :header-rows: 1

   * - Stage
     - bdu
     - bdu_narrow
   * - Setup WNS / TNS after stitching, setup repair and detailed placement
     - 0 / 0 ns (worst slack 1.092 ns)
     - 0 / 0 ns (worst slack 1.118 ns)
   * - Setup WNS / TNS on global routes, after setup repair there
     - 0 / 0 ns (worst slack 0.816 ns)
     - 0 / 0 ns (worst slack 1.095 ns)
   * - Global-route overflow
     - 6,205 on 2,293 gcell edges
     - 6,842 on 2,581 gcell edges
   * - Equivalence of the placed netlist with the RTL
     - proved
     - proved

The overflow lies where channel B meets the top of the gutter, in channel B and over the top rows of
strip M. It is what remains for the next floorplan step: the mouth of the gutter carries the link,
the north bank read data on its way to the strip N read mux, and the sequencer's connections.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
   * - Floorplan, macros, keep-outs, fences, pins, tie cells
     - flow/lib/floorplan.tcl with flow/BLOCK/floorplan.tcl
     - 1_floorplan
   * - Scan flop swap
     - flow/lib/scan_swap.tcl
     - 2_scan
   * - Power grid
     - flow/lib/grid.tcl
     - 3_grid
   * - Global placement and design repair
     - flow/lib/place_global.tcl
     - 4_global
   * - Scan stitching and the scan enable tree
     - flow/lib/scan_stitch.tcl
     - 5_stitch
   * - Setup repair, detailed placement, supply and macro checks, netlists
     - flow/lib/place_detail.tcl
     - 6_detail
   * - Global routing and setup repair on its estimates
     - flow/lib/route_global.tcl
     - 7_route

Each stage writes its database and a DEF under build/flow/BLOCK/. A stage reruns only when the
content of its inputs changes: its scripts, the block's settings, the constraints, the stage
before it and the tool versions. ``make place`` runs both outlines through detailed placement,
``make route`` through global routing, ``make check_floorplan`` holds both to the targets above,
``make eq`` proves the placed netlist equal to the RTL and ``make early`` runs the early sign-off
on both placed DEFs. ``make ci`` runs these in turn.
