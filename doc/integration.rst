Integration notes
=================

The BDU is a flat hardened block. It is built in two revisions from one netlist: ``bdu``, the full
outline, and ``bdu_narrow``, whose east edge stands 2.5% of the width further west to leave room
for the message processor. The block takes samples from the channelizer on its west edge and sends
reports to the message processor on its east edge. The configuration ring is on the north edge,
and scan and the SRAM self-test are on the south edge. The ports are specified in the interface
note (Interface of the BDU), and the flow that builds the block in the floorplan and flow note
(Floorplan and layout flow).

The top takes ``bdu`` for the full outline and ``bdu_narrow`` for the narrow one, as the flow builds
them. ``make handoff`` writes their views into build/handoff/bdu/ and build/handoff/bdu_narrow/
(section Hand-off views). Release 1.6 is built by run 034, a ``make signoff`` from a clean checkout
of commit c5f4652, which built both revisions and ran the sign-off command and the project's checks
on them (section Status). It keeps release 1.3's outline and every pin, and changes the RTL inside
the block and, through the new netlist, the layout (section Changes against release 1.5).

Release 1.5 (tag v1.5) is run 032, ``make release`` on the layouts of run 031, and release 1.4
(tag v1.4) is run 030, on the layouts of run 029. Release 1.3 (tag v1.3) delivered the ECO
revisions ``bdu_si`` and ``bdu_narrow_si`` (section Release 1.3's ECO revisions). Figures named by
run 024 or 025 are those of release 1.2's layouts, which release 1.3's ECO revisions kept to within
a few picoseconds (run 026), so they describe the block that release 1.3 delivered and not a later
release. Each figure names its run, and where no run gives a figure, we say so.

Changes against release 1.5
---------------------------

Release 1.6 is laid out again from the mended RTL, with release 1.5's macro positions and
channels, and its tree and crosstalk rules. The top sees these changes:

- **Sample buffer after the count wraps.** The buffer's clients address a word by its distance
  behind capture, so every sample that the buffer holds is found again after the 32-bit sample
  count wraps (interface note, section Samples and epochs). The mapping is internal. The ports,
  the budgets, the modes, the outline and the pins do not change.
- **Netlist and layout.** The netlist holds 13,092 registers (13,120 in release 1.5), and the ring
  chain 266. The report unit has a fence of its own over the gutter's stretch of channel B, and
  the ECO stage moves register clock pins that lie far from their leaf and mends weak drivers of
  reset and test-control nets (Floorplan and layout flow, sections Regions and ECO). Placement,
  trees and routing are new, so the clocks' mean arrivals, the insertion delay, the SRAM clock
  advance and the timing views change, and the top must take these up (sections Main clock and
  What the top balances).

Changes against release 1.4
---------------------------

Release 1.5 is laid out again from the mended RTL, with release 1.4's floorplan, macro positions
and channels, and its tree and crosstalk rules. The top sees these changes:

- **Ring controls after a ``clk`` reset.** ``cfg_update`` and ``cfg_capture`` are refused while
  ``rst_n`` is low and on the first two rising edges of ``ring_clk`` after it rises, and are taken
  from the fourth (interface note, section Clocks and resets). Software that updates the
  configuration after a ``clk`` reset waits for that edge.
- **Search start.** The 24 bits of ``search_start`` name the sample count within 2^23 of the
  committed count when it takes effect (interface note, section Configuration ring).
- **Windows and peaks given up.** A window or peak that capture would overwrite before its search
  ends or its tracking starts is given up and counted in ``skipped`` (interface note, section
  Search, bursts and reports).
- **Reset constraints.** The bound from ``rst_n`` and ``ring_rst_n`` now ends at the registers
  (constraints/bdu_func.sdc, and the hand-off bdu_func.sdc), so the test-mode inputs of the reset
  synchronizers' bypass multiplexers are not held to it (section Resets).
- **Netlist and layout.** The netlist holds 13,120 registers (13,115 in release 1.4), and the ring
  chain 266. Placement, trees and routing are new, so the clocks' mean arrivals, the insertion
  delay, the SRAM clock advance and the timing views change, and the top must take these up
  (sections Main clock and What the top balances). The ports, the budgets and the modes do not
  change.

Changes against release 1.3
---------------------------

Release 1.4 makes channel B taller, so that the global route no longer overflows at the gutter's
east mouth, and builds the crosstalk rules into the flow in place of release 1.3's ECO (Floorplan
and layout flow, sections Channels and Crosstalk in the flow). Releases 1.5 and 1.6 keep these
changes. The top sees them as follows:

- **Macro positions.** Strips M and N stand lower. The columns (x = 4.80, 793.28, 1,947.84 and
  2,736.32 um), the gutter (370.08 um) and the orientations are unchanged.
- **Channel heights.** Channel B is 198.60 um between the SRAM edges (149.76 um in release 1.3),
  28 of the global router's 7.2 um gcells with each SRAM edge 1.5 um inside the outer gcell row.
  Channel A takes the rest, 321.12 um (374.22 um).
- **Trees and rules.** ``scan_en`` has a designed tree like the resets and the clock gates' test
  enables, and a trunk buffer in the gutter drives each tree's band roots. Tree nets driven at
  drive 16 and clock nets as long get double width and spacing, or double spacing, and are routed
  first. The ECO stage then mends the quiet nets that the routed database's crosstalk check lists
  near the budget. These change the timing inside the block, the clocks' mean arrivals (section What
  the top balances) and the timing views, not the ports.
- **Fill and density.** The cells per region and the SRAMs' place in each density window change
  with the channels (section Metal fill and density).

.. list-table:: Lower edge of each strip (um)
   :header-rows: 1

   * - Strip
     - Banks
     - Release 1.3
     - Releases 1.4 to 1.6
     - Move
   * - S (MX)
     - 0, 3, 6, 9
     - 3.78
     - 3.78
     - none
   * - M
     - 1, 4, 7, 10
     - 1,004.70
     - 951.60
     - 53.10 south
   * - N
     - 2, 5, 8, 11
     - 1,781.16
     - 1,776.90
     - 4.26 south

No pin changed. The outline, the die and every pin, supplies included, are release 1.3's. The west
and east pins keep their places through a first pin and pitch fixed in flow/bdu/setup.tcl, and the
north and south pins stay centred in the unchanged gutter. ``make compare-abstracts`` holds each
revision's abstract to the pin table of release 1.3's delivered abstract (section Abstract
comparison). Inside the block the top sees in the GDS no change but the macros' positions and the
channels' heights, beside the cells and wires that every layout changes.

Outline
-------

Both revisions have their origin at the lower left corner of the die and the same height. The
macros, the core's west, south and north margins and every pin except the east ones have the same
coordinates in both. Both are written under the cell name ``bdu``, so the revision is told by the
folder that it comes from.

.. list-table:: Outline (releases 1.2 to 1.6, utilization of run 034)
   :header-rows: 1

   * - Revision
     - Die (um)
     - Core (um)
     - Utilization at the start of placement
   * - ``bdu``
     - 3,616.32 x 2,411.64
     - (4.80, 3.78) to (3,611.52, 2,407.86)
     - 47.38%
   * - ``bdu_narrow``
     - 3,525.91 x 2,411.64
     - (4.80, 3.78) to (3,520.80, 2,407.86)
     - 51.43%

The core of ``bdu_narrow`` ends on the last whole site, 5.11 um inside its east edge. The outline
is the one that release 1.3 delivered, and the flow holds it (Floorplan and layout flow, section
Die), so the cell area of the netlist sets the utilization. ``make compare-abstracts`` holds the
SIZE of each abstract to release 1.3's in run 034.

Pins
----

Each edge holds its interface in order, with buses from the highest bit. West and east pins are on
Metal3 and north and south pins on Metal4, at the die edge. The north and south pins are spread
over the gutter on a pitch of whole tracks, at most ten, and centred in it. Up to release 1.3 the
west and east pins were centred on their channel in the same way. From release 1.4 they start
from release 1.3's first pin and pitch (flow/bdu/setup.tcl: ``west_pin_start``, ``east_pin_start``
and their pitches), so that they stay in place when the channels' heights change. Each pin is
0.20 um wide and reaches 0.72 um into the die. The table gives the pin centres of the final layouts
of run 024, as the DEF and the abstract give them, which release 1.3 delivered and releases 1.4 to
1.6 keep. Centres along the west and east edges are heights (y), and along the north and south
edges distances from the west edge (x).

.. list-table:: Pins (final layouts of run 024, releases 1.2 to 1.6)
   :header-rows: 1

   * - Edge
     - Order
     - Layer
     - Span
     - First and last pin centre (um)
     - Pitch (um)
   * - West
     - from north to south: ``clk``, ``rst_n``, ``smp_valid``, ``smp_data[31:0]``, ``epoch``
     - Metal3
     - channel A
     - y = 891.24 to 744.24
     - 4.20
   * - East
     - from north to south: ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_ready``
     - Metal3
     - channel B
     - y = 1,773.24 to 1,636.74
     - 2.10
   * - North
     - from west to east: ``ring_clk``, ``ring_rst_n``, ``cfg_in[7:0]``, ``cfg_out[7:0]``,
       ``cfg_shift``, ``cfg_update``, ``cfg_capture``
     - Metal4
     - central gutter
     - x = 1,715.04 to 1,811.04
     - 4.80
   * - South
     - from west to east: ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - Metal4
     - central gutter
     - x = 1,715.04 to 1,811.04
     - 4.80

The west edge holds 36 pins, the east edge 66 and the north and south edges 21 each. In
``bdu_narrow`` the east pins move west with the edge, by 90.41 um, and keep their heights. The
north, south and west pins keep their coordinates. This is the narrow revision's acceptance
condition, and the abstract comparison checks it (section Hand-off views). The same comparison holds
each revision's pins to release 1.3's.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' array supply (``VDDARRAY!``) is
joined to ``VDD`` inside the block. The supply pins are the block's TopMetal1 straps, 3 um wide,
which run north to south over the full core height. Each supply has a strap every 38.76 um, ``VSS``
from x = 13.92 um and ``VDD`` 19.38 um east of each ``VSS`` strap. In the final layouts of run 024
that gives 93 straps of each supply in ``bdu``, and 90 of ``VDD`` and 91 of ``VSS`` in
``bdu_narrow``. Releases 1.4 to 1.6 have the same straps, since the pin tables that ``make
compare-abstracts`` holds them to include the supply pins. Inside the block, Metal1 rails reach the
straps through stacked vias, and Metal5 straps over each macro join its Metal4 supply pins to them.

The top connects with TopMetal2 straps that run east to west across ours, with a via to each
TopMetal1 strap of their own net where they cross. The block's IR drop is computed from these
crossings as sources, because the block's limit is measured from there (design review, case R11).
For the sign-off run we assume that the top's straps alternate ``VDD`` and ``VSS`` every 100 um, so
that each net has a strap every 200 um, with ``VDD`` at y = 50 um and ``VSS`` at y = 150 um from the
block's south edge. Each crossing of such a strap with one of ours is a source. There are 1,116 for
each net in ``bdu``, and 1,080 for ``VDD`` and 1,092 for ``VSS`` in ``bdu_narrow``.
scripts/feed_points.py writes them from the routed DEF into the power configuration of sign-off
(signoff/bdu.power.toml and signoff/bdu_narrow.power.toml).

A top whose straps of a net are farther apart than 200 um, or stand at other heights, must have the
block's drop computed again from its own crossings.

Sign-off computes power on the testbench's sustained workload at the typical corner. In release
1.6 it is 41.0 mW in ``bdu`` and 40.8 mW in ``bdu_narrow`` (run 034). The activity comes from a
simulation without cell delays, so glitch power is not counted.

IR drop
-------

Static IR drop is held to 3% of the supply on each rail, from the crossings to the cells and SRAMs
of the block. This is the block's own share. The drop of the top's grid from its supplies down to
the crossings adds to it and is the top's budget.

The sign-off of release 1.6 (run 034) gives the worst static drop of each rail below.

.. list-table:: Static IR drop, run 034 (release 1.6)
   :header-rows: 1

   * - Rail
     - ``bdu``
     - ``bdu_narrow``
   * - ``VDD``
     - 0.460 mV (0.038%)
     - 0.916 mV (0.076%)
   * - ``VSS``
     - 0.362 mV (0.030%)
     - 0.706 mV (0.059%)

The worst ``VDD`` drop lies at a clock leaf buffer in both revisions (``clkbuf_leaf_225_clk`` in
``bdu``, ``clkbuf_leaf_117_clk`` in ``bdu_narrow``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
     - Sinks
   * - ``clk``
     - west edge, first pin from the north, on channel A
     - 11.111 ns (90 MHz)
     - 40 ns
     - registers of the ``clk`` domain and the twelve SRAM clock pins
   * - ``ring_clk``
     - north edge, first pin from the west
     - 40 ns (25 MHz)
     - 40 ns
     - the ring's ``ring_clk`` registers, in the gutter beside strip N

The two clocks are asynchronous, and the top needs no relation between them. The ring's reset
behaviour relies on a ``ring_clk`` period longer than three ``clk`` periods (plan, section
Configuration ring), so ``ring_clk`` must run at less than a third of the frequency of ``clk``.

Main clock
~~~~~~~~~~

The insertion delay of ``clk`` is the latest arrival at any register or SRAM clock pin at the slow
corner, with derates. It must stay at or below 3.0 ns, to match the trees of the neighbouring
blocks. ``make insertion-check`` measures it on the final layouts at each corner.

.. list-table:: ``clk`` insertion delay on the final layouts of run 034 (release 1.6)
   :header-rows: 1

   * - Figure
     - ``bdu``
     - ``bdu_narrow``
   * - Latest arrival, slow / typical / fast
     - 2.634 / 1.671 / 1.122 ns
     - 2.503 / 1.624 / 1.124 ns
   * - Register mean, slow / typical / fast
     - 2.201 / 1.397 / 0.937 ns
     - 2.061 / 1.320 / 0.892 ns
   * - Earliest SRAM clock pin, slow
     - 1.141 ns
     - 1.279 ns

In run 034 both revisions meet the limit, with 0.366 and 0.497 ns to spare. The trees are built
on the new placement, so the top must take up the new figures and the new timing views. The
register means agree with sign-off's ``clock_arrival`` figures of run 034 to the picosecond
(section What the top balances).

A top that balances its trees to 3.0 ns needs no allowance for a block that meets the limit.

The twelve SRAM clock pins are on a branch of their own. It starts at a buffer beside the ``clk``
pin and ends in a buffer at each SRAM clock pin, so the SRAMs see only the trunk's delay and their
clock arrives ahead of the bank registers that face them. Design review case R10 asks for about
0.4 ns, which covers the SRAMs' input hold at the fast corner and gives the read path as much more
time. The advance below is the mean late arrival at the bank interfaces' 1,788 registers less the
mean at the twelve SRAM clock pins, with the 5% derate, from the extracted arrivals of ``make
insertion-check`` on the final layouts (build/checks/insertion/REVISION/CORNER.arrivals).

.. list-table:: SRAM clock advance over the bank registers, final layouts
   :header-rows: 1

   * - Corner
     - ``bdu``, release 1.4 (run 029)
     - ``bdu``, release 1.5 (run 031)
     - ``bdu``, release 1.6 (run 034)
     - ``bdu_narrow``, release 1.4 (run 029)
     - ``bdu_narrow``, release 1.5 (run 031)
     - ``bdu_narrow``, release 1.6 (run 034)
   * - slow
     - 1.061 ns
     - 0.971 ns
     - 1.108 ns
     - 0.809 ns
     - 1.003 ns
     - 0.827 ns
   * - fast
     - 0.426 ns
     - 0.380 ns
     - 0.390 ns
     - 0.264 ns
     - 0.359 ns
     - 0.305 ns

At the slow corner the branch gives more than the review asks for. At the fast corner it gives a
little less in release 1.6, and the ECO's hold repair, with its margin of 15 ps, covers the rest at
the SRAM inputs. The advance moves by 10 to 176 ps against release 1.5, and since no port path
meets an SRAM (below) the top takes the change up only through the new timing views.
The narrow outline's ECO file also pads every end under 100 ps of hold on the flow's timer, because
its first layout with the taller channel B held only 72 ps at sign-off's fast corner on bank 11's
and bank 8's SRAM inputs. Sign-off's goals ask for at least release 1.2's hold at the fast corner,
33 ps in ``bdu`` and 85 ps in ``bdu_narrow`` (signoff/bdu.toml and signoff/bdu_narrow.toml).

The SRAMs' address, write data and read data are registered beside their pins inside the block,
so no port path meets an SRAM and the top has nothing to balance against this branch.

What the top balances
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of each clock at the block's registers (below). The top
therefore balances its own interface registers to that mean, not to the block's ``clk`` pin. The
timing models include the block's clock tree in their arcs at each corner. Sign-off reports the
means as ``clock_arrival_CLOCK_func_CORNER_ns`` (``shift`` gives the same), and
``make insertion-check`` agrees with it to the picosecond (run 034).

``ring_clk`` has a tree of its own in the ring's registers. Its insertion delay has no limit. Its
mean includes the ``sg13g2_buf_4`` that the constraints put at the pin, and the top balances its
ring registers to it in the same way.

The means move in release 1.6, and the top must take the change up. The netlist is new and the trees
are built on its placement, so the registers' clocks arrive at other times. Against release 1.5 the
``clk`` means move by up to 74 ps, and the ``ring_clk`` means by up to 103 ps (earlier in both
revisions). In run 034 the latest ``clk`` arrival at the slow corner with its crosstalk delta came
to 2.638 ns in ``bdu`` and 2.512 ns in ``bdu_narrow``, against 2.676 and 2.517 ns in run 031. A top
balanced to an earlier release's means must be balanced again to release 1.6's, and its boundary
timed again with release 1.6's views.

.. list-table:: Mean arrival at the registers, sign-off's ``clock_arrival`` figures (ns)
   :header-rows: 1

   * - Clock, corner
     - ``bdu``, release 1.4 (run 029)
     - ``bdu``, release 1.5 (run 031)
     - ``bdu``, release 1.6 (run 034)
     - ``bdu_narrow``, release 1.4 (run 029)
     - ``bdu_narrow``, release 1.5 (run 031)
     - ``bdu_narrow``, release 1.6 (run 034)
   * - ``clk``, slow
     - 2.166
     - 2.154
     - 2.201
     - 2.110
     - 2.135
     - 2.061
   * - ``clk``, typical
     - 1.393
     - 1.394
     - 1.397
     - 1.352
     - 1.350
     - 1.320
   * - ``clk``, fast
     - 0.946
     - 0.959
     - 0.937
     - 0.912
     - 0.902
     - 0.892
   * - ``ring_clk``, slow
     - 1.448
     - 1.306
     - 1.203
     - 1.232
     - 1.338
     - 1.325
   * - ``ring_clk``, typical
     - 0.899
     - 0.813
     - 0.750
     - 0.765
     - 0.830
     - 0.822
   * - ``ring_clk``, fast
     - 0.585
     - 0.534
     - 0.491
     - 0.500
     - 0.541
     - 0.535

With the top balanced to the new means, the port timing of release 1.6 is that of the table below
and of its models (section Liberty check).

Sign-off holds the ``clk`` registers on port paths in ``func`` to 0.5 ns of the mean at every
corner, and the ring's port registers and every port register in ``shift`` to 1.2 ns. The clock
checks pass in both revisions of release 1.6 (run 034). The port skew that the run records is the
largest over both modes and lies in ``shift``: 0.308 ns in ``bdu`` and 0.295 ns in ``bdu_narrow``.

.. list-table:: Port registers' largest distance from the mean arrival, run 034 (ns)
   :header-rows: 1

   * - Registers
     - Limit
     - ``bdu``
     - ``bdu_narrow``
   * - ``clk``, ``func``, slow / typical / fast
     - 0.5
     - 0.152 / 0.067 / 0.051
     - 0.258 / 0.188 / 0.136
   * - ``ring_clk``, ``func``, slow / typical / fast
     - 1.2
     - 0.126 / 0.073 / 0.046
     - 0.162 / 0.090 / 0.048
   * - every ``clk`` port register, ``shift``, slow / typical / fast
     - 1.2
     - 0.308 / 0.194 / 0.124
     - 0.295 / 0.204 / 0.154
   * - every ``ring_clk`` port register, ``shift``, slow / typical / fast
     - 1.2
     - 0.126 / 0.082 / 0.072
     - 0.162 / 0.095 / 0.061

Port timing
-----------

Every port is timed against one clock. Its budget is counted from that clock's mean arrival at the
block's registers once the tree is built. An input delay is the time after that edge at which the
top delivers the data at the pin. An output delay is the time that the top needs after the pin
before its own capture edge. The block works with the rest of the period, less 0.33 ns of setup
uncertainty and with 5% derates on cells and wires. Every minimum is 0 ns, so the hold checks at
the boundary assume that the top's registers see the clock at the block's mean arrival. Hold
uncertainty is 50 ps.

.. list-table:: Budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - 4.4
     -
   * - ``epoch``
     - ``clk``
     - 3.9
     -
   * - ``rpt_ready``
     - ``clk``
     - 5.6
     -
   * - ``rpt_valid``, ``rpt_data``
     - ``clk``
     -
     - 5.6
   * - ``mbist_start``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``
     - ``clk``
     - 5.6
     -
   * - ``mbist_done``, ``mbist_fail``, ``scan_out[6:0]``
     - ``clk``
     -
     - 5.6
   * - ``cfg_in``, ``cfg_shift``, ``cfg_update``, ``cfg_capture``
     - ``ring_clk``
     - 18.0
     -
   * - ``cfg_out``
     - ``ring_clk``
     -
     - 18.0
   * - ``scan_in[7]``
     - ``ring_clk``
     - 5.6
     -
   * - ``scan_out[7]``
     - ``ring_clk``
     -
     - 5.6

In ``shift`` every port is held to 18 ns of 40, in and out. The ring's ports and chain 7 are timed
on ``ring_clk``, the others on ``clk``. The reset ports are bounded as the section on resets states.

The budgets assume that every input is driven by an ``sg13g2_buf_4`` and that every output drives
20 fF, in both modes. A top that drives an input more weakly or loads an output more heavily must
time that boundary again. Every port that switches meets the block's logic through a buffer of the
block's own at its pin.

The constraints handed over (bdu_func.sdc and bdu_shift.sdc) are those of each mode as the timer
holds them after the tree, with the reference pins of the mean arrival in place and without the
driving cells. The source files in constraints/ find those reference pins at run time through a
procedure of the sign-off tools, so they are read only inside the block's flow.

Modes and scan
--------------

The block is timed in two modes. In ``func``, ``scan_en`` and ``test_mode`` are low. In ``shift``,
both are high and both clocks run at 25 MHz.

Scan is full. The registers are stitched in the layout into seven chains on ``clk``, from
``scan_in[6:0]`` to ``scan_out[6:0]``, and one on ``ring_clk``, from ``scan_in[7]`` to
``scan_out[7]``, so no chain mixes the clocks. The chains are stitched by location after a first
global placement, so they follow each release's placement. The chains exist only in the layout.
The RTL ties ``scan_out`` low, and the netlist of the views holds the chains.

``make signoff`` runs two simulations of its own on each revision's final netlist
(build/flow/REVISION/final/bdu.v, the netlist handed over as bdu.v). That netlist comes after the
clock tree stage's ``scan_en`` tree and port buffers and after hold repair, which all follow
placement, so the checks see every cell that stands between the scan ports and the chains:

- The scan shift simulation traces each chain in the netlist from its ``scan_in`` pin to its
  ``scan_out`` pin and compares the trace with the chain report that stitching writes. It then
  shifts a random pattern through all eight chains at once and checks that each ``scan_out``
  repeats its ``scan_in`` after as many cycles as the chain has registers.
- The four-state reset check resets both domains, holds ``scan_en`` and ``test_mode`` low, and
  checks for 393 ``clk`` cycles that ``rpt_valid``, ``mbist_done``, ``mbist_fail`` and ``cfg_out``
  are never unknown and that ``rpt_valid`` stays low. It also runs on the synthesized netlist.

In run 034 both passed on both revisions. On each revision the scan shift simulation traced all
13,092 registers and shifted a pattern of 2,089 cycles through the 8 chains. In both revisions the
``clk`` chains hold 1,832 to 1,833 registers and the ring chain 266, each chain as long in the
netlist as in the chain report. The four-state check found no unknown output and no ``rpt_valid``
in 393 cycles on the synthesized netlist and on both final netlists.

Either ``scan_en`` or ``test_mode`` opens every clock gate. ``test_mode`` also bypasses both reset
synchronizers, so in ``shift`` the reset pins reach the registers directly and must be held high.
The SRAM clocks are not gated. Capture cycles (``test_mode`` high, ``scan_en`` low) are not a mode
of the constraints and are not timed.

The SRAM self-test runs in ``func`` and is started by ``mbist_start`` (interface note, section SRAM
self-test).

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, and each resets its own domain alone, apart from the
ring's update and capture, which ``rst_n`` also refuses. Each is asserted asynchronously and
released through a two-flop synchronizer in its own domain, so the top may assert and release them
at any time relative to the clocks. The constraints bound the path from each reset pin to the
registers to 11.111 ns, without clock latency, and check no hold or removal against the pins. The
bound ends at registers. The pins also reach the test-mode inputs of the synchronizers' bypass
multiplexers, which ``test_mode`` low deselects in ``func``, and those paths are not held to it.

While a reset is low, the logic behind it takes no transfer at the ports.

.. list-table::
   :header-rows: 1

   * - Reset low
     - Outputs
     - Inputs ignored
   * - ``rst_n``
     - ``rpt_valid``, ``mbist_done`` and ``mbist_fail`` low
     - beats on ``smp_valid``, ``epoch`` and ``mbist_start``, and the ring's ``cfg_update`` and
       ``cfg_capture``
   * - ``ring_rst_n``
     - ``cfg_out`` zero
     - ``cfg_shift``, ``cfg_update``, ``cfg_capture``

The first ``clk`` cycle after a reset is the second rising edge of ``clk`` after ``rst_n`` rises.
After a ``clk`` reset the configuration of the ``clk`` domain returns to its reset values, so
software repeats ``cfg_update``. The ring refuses ``cfg_update`` and ``cfg_capture`` also on the
first two rising edges of ``ring_clk`` after ``rst_n`` rises, and takes them from the fourth. The
interface note (section Clocks and resets) states the rest.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - Use by the top over the block
   * - Metal1
     - cell wiring and supply rails
     - fill only
   * - Metal2 to Metal5
     - signals and clocks, Metal5 straps over the macros, pins on Metal3 and Metal4
     - fill only, pins joined at the die edge
   * - TopMetal1
     - supply straps, which are the supply pins
     - vias from the top's straps, fill
   * - TopMetal2
     - unused
     - the top's supply straps and signals, fill

The abstract is written with every layer that holds a shape obstructed over the whole outline, so
the top can route over the block only on TopMetal2.

Metal fill and density
----------------------

The block is delivered without fill. The flow's finishing step places the kit's filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``) in the gaps of the rows and draws no fill shapes. No
shape stands on any of the 28 filler and no-fill layers that the kit's DRC deck defines (datatypes
22 and 23 of 14 layers), nor on the metal no-fill layer (160/0), in the hand-off GDS of both
revisions of run 034. The shapes were counted with KLayout on the merged GDS, cell and SRAM layouts
included, so no part of the block is closed to fill.

Sign-off's DRC did not check density. In run 034 it ran 862 rules of the kit's KLayout decks, the
extra rules among them, with the SRAMs as black boxes, and its report states that density was not
checked. The rules on the size and spacing of fill shapes (in the groups AFil, GFil, M1Fil to M5Fil,
TM1Fil and TM2Fil) did run, but with no fill in the layout they had nothing to judge.

The top must therefore do the following at chip level:

- Run the kit's KLayout fill for Activ and GatPoly, Metal1 to Metal5, and TopMetal1 and TopMetal2
  over the whole chip, the block's area included. It fills inside the chip's seal ring, so it
  cannot be run on the block alone.
- Fill the merged GDS with the block's layout in place. A fill step that reads the abstract sees
  Metal1 to TopMetal1 obstructed over the whole outline and would leave the block's area empty on
  those layers.
- Check density with the kit's density deck over the whole chip. Its rules are AFil.g and AFil.g1
  (Activ over the chip), AFil.g2 and AFil.g3 (Activ in any 800 x 800 um window), GFil.g (GatPoly
  over the chip), M1.j and M1.k to M5.j and M5.k (each of Metal1 to Metal5 over the chip), M1Fil.h
  and M1Fil.k to M5Fil.h and M5Fil.k (each of Metal1 to Metal5 in any 800 x 800 um window), and
  TM1.c, TM1.d, TM2.c and TM2.d (TopMetal1 and TopMetal2 over the chip). No recorded run has held
  the block to these rules.
- Extract the block again with the fill in place and time it at chip level, since the views and
  the block's sign-off hold no fill.

The block sets no keep-out against fill. Its placement blockages around the SRAMs exist only in the
database, and the abstract's obstructions are routing obstructions, so neither reaches the GDS.
Fill can therefore go over the SRAMs on Metal5 and the top metals, and on Metal1 to Metal4 wherever
the kit's fill finds room inside them. The SRAM's datasheet in the kit says nothing about fill. Each
SRAM (784.48 x 626.70 um) nearly fills an 800 um window, so a top that draws no-fill shapes over
the SRAMs must still meet the window rules with the SRAMs' own layers and the block's wiring. Two
layers need fill over the block in any case. The SRAMs have no Metal5, so over them that layer
holds only our straps and routes. The block's TopMetal1 straps cover 15.5% of its area (two 3 um
straps every 38.76 um), under the kit's minimum of 25% (TM1.c).

Release 1.4 changes what the chip's fill and density check meet over the block, though not the
straps. Strip M's SRAMs stand 53.10 um lower and strip N's 4.26 um lower, so each 800 x 800 um
window over them holds another share of SRAM. The cells move with the channels. The planned density
at the start of placement in release 1.4 was 73.2% in channel A and 21.7% in channel B of ``bdu``,
and 75.1% and 22.2% in ``bdu_narrow``, against 62.6% and 29.1%, and 64.2% and 29.8%, in release 1.3
(Floorplan and layout flow, section Channels), so the cells' Activ, GatPoly and Metal1 and the
filler cells of each region change too. Releases 1.5 and 1.6 keep release 1.4's macros and
channels, but each places and routes its cells, wires and filler cells anew, and release 1.6 fences
the report unit in channel B. A top that filled and checked density with an earlier release's GDS
must do both again with release 1.6's.

Hand-off views
--------------

``make handoff`` writes the views of both revisions into build/handoff/REVISION/ and checks them.
The top takes build/handoff/bdu/ and build/handoff/bdu_narrow/.
It reads only the routed database and GDS in build/flow/REVISION/final/ and never starts a layout
stage, so ``make gds`` must have built those first. The GDS is copied only when final/gds.hash names
the database that stands beside it. ``make signoff`` runs ``make handoff`` after the sign-off
command. The views are build results and are never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - bdu.gds
     - layout, with the kit's cell and SRAM layouts merged in
   * - bdu.lef
     - abstract
   * - bdu.v
     - routed netlist, with the scan chains
   * - bdu_slow.lib, bdu_typ.lib, bdu_fast.lib
     - timing models of ``func``, library ``bdu_CORNER``, cell ``bdu``
   * - bdu.slow.spef, bdu.typ.spef, bdu.fast.spef
     - parasitics
   * - bdu_func.sdc, bdu_shift.sdc
     - constraints of each mode after the tree
   * - manifest.txt
     - the revision, the commit that the views were built from (marked when the work tree had
       local changes) and the SHA-256 of every file above

``grep -v '^#' manifest.txt | sha256sum -c`` checks a copy of the views. Logs, stamps and the
checks' reports stay in build/handoff/REVISION/work/.

Timing views
~~~~~~~~~~~~

Each corner's model and parasitics come from a timer session of its own (floorplan and flow note,
section GDS and timing views). The slow session also writes the abstract, the netlist and both
constraint files.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM
     - Extracted capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal x 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - nominal x 0.88

Sign-off extracts the layout once with the kit's nominal rules (IHP_rcx_patterns.rules) and writes
one SPEF for each corner. Its three files differ only in the capacitance unit, scaled as the table
gives, and resistance stays nominal. The hand-off SPEFs are scaled in the same way from the flow's
own extraction with the same rules, so the models show the parasitics that the block is signed off
with. On the routed layouts of run 024 the flow's extraction (the typical hand-off SPEF) has 2.0%
more capacitance in all than sign-off's (run 025), 6.2% more in ``bdu`` and 6.5% more in
``bdu_narrow`` on the median net, and 0.5% less resistance.
The kit also has min, nom and max rules for the extractor (ihp-sg13g2.*.magic.rules), which move
capacitance by about 15% and resistance by about 17%. Neither sign-off nor the flow uses them, so a
top that wants resistance corners must extract the block again.

The models cover ``func`` only, and scan shift stays with the block's sign-off. The top should
note the following:

- The models are made without the port drivers, and the top times the ports with its own cells.
- The setup and hold checks at the inputs hold the block's 5% derates. The delay arcs, which are
  the clock-to-output and the clock tree paths, hold none, and the top's cell derate applies to
  them as to its own cells. A top that also derates check arcs counts the block's derate twice.
- Each output's capacitance in a model is the block's own net on that pin, which follows the
  layout, so each release's models give their own. In the slow models of run 034 (release 1.6) it
  is 0.7 to 17.1 fF on ``rpt_data`` in ``bdu`` and 12.8 to 45.8 fF in ``bdu_narrow``, and on
  ``cfg_out`` 74 to 132 fF in ``bdu`` and 75 to 106 fF in ``bdu_narrow``. The delay tables count it
  into the load, as OpenSTA does when it adds the pin's capacitance to the top's load.
- The ring's inputs are heavier than the others. In the slow models of run 034 ``cfg_in``,
  ``cfg_shift``, ``cfg_update``, ``cfg_capture``, ``ring_clk`` and ``ring_rst_n`` present 69 to
  137 fF, ``clk`` 30 fF in ``bdu`` and 34 fF in ``bdu_narrow``, and every other input at most
  29 fF.
- The constraints bound the paths from ``rst_n`` and ``ring_rst_n`` to the registers by
  11.111 ns without clock latency, which a Liberty arc cannot express. The models give a recovery
  arc against the clock pin instead.
- The clock-to-output arcs contain the block's tree, and the clock tree paths give its earliest
  and latest arrival. With ideal clocks OpenSTA takes the latest clock tree path off every
  clock-to-output (``rpt_data[26]`` in the slow model of ``bdu`` from run 024: 0.947 ns in place of
  3.564 ns), so the top is timed with propagated clocks.

Liberty check
~~~~~~~~~~~~~

scripts/port_timing.tcl times the routed database at each corner, with that corner's hand-off SPEF
and the constraints that the model was written from, and scripts/check_liberty.py compares the
model with it. The check runs in ``make handoff``. The reset ports are timed there as recovery
checks against the clock, as the models give them. It compares:

- setup and hold of every input against its clock, with each input launched from the clock's edge
  with no outside delay, at zero transition and without clock uncertainty
- the earliest and latest clock-to-output of ``rpt_valid`` and ``rpt_data``, at the constraints'
  20 fF plus the pin's capacitance and without derates
- the clock tree paths of ``clk`` and ``ring_clk`` against the earliest and latest arrival at the
  register and SRAM clock pins, without derates

Every arc must agree with the routed database within 20 ps, and an arc on one side alone fails.
The late clock-to-output tables stand up to 10 ps above the routed database's latest arrival, so
the tolerance leaves them as much again. A model with one setup arc raised by 50 ps fails.

Inside run 034 the check passed at every corner of both revisions, on 250 arcs each. The largest
difference was +0.005 ns in ``bdu`` (``rpt_data[26]``, slow) and +0.005 ns in ``bdu_narrow``
(``rpt_data[58]``, slow). The clock tree path is the latest arrival at a register or SRAM clock
pin, without derate and with no driver at the clock pin. The insertion delay of the section Main
clock carries the 5% late derate and the ``sg13g2_buf_4`` that the constraints put at the pin, and
at the slow corner is 0.194 and 0.187 ns later than the latest clock tree path of release 1.6's
models (run 034).

The clock tree paths and clock-to-output arcs move with the trees in each release (section What
the top balances). The table below gives release 1.6's models as run 034 wrote them, at zero clock
transition and, for the clock-to-output, at 20 fF plus the pin's capacitance, with the largest
difference of the check above. The top must time its boundary again with release 1.6's views.

.. list-table:: Release 1.6's models and the check's largest difference, run 034 (ns)
   :header-rows: 1

   * - Revision
     - Corner
     - ``clk`` clock tree path, earliest / latest
     - ``ring_clk`` clock tree path, earliest / latest
     - ``rpt_data`` clock-to-output, latest
     - Largest difference
   * - ``bdu``
     - slow
     - 1.023 / 2.440
     - 0.865 / 1.102
     - 4.980 (``rpt_data[21]``)
     - +0.005
   * - ``bdu``
     - typ
     - 0.692 / 1.547
     - 0.542 / 0.696
     - 3.034 (``rpt_data[25]``)
     - -0.001
   * - ``bdu``
     - fast
     - 0.496 / 1.041
     - 0.352 / 0.465
     - 1.984 (``rpt_data[23]``)
     - +0.002
   * - ``bdu_narrow``
     - slow
     - 1.142 / 2.316
     - 1.063 / 1.292
     - 4.804 (``rpt_data[24]``)
     - +0.005
   * - ``bdu_narrow``
     - typ
     - 0.756 / 1.506
     - 0.673 / 0.808
     - 2.921 (``rpt_data[24]``)
     - +0.003
   * - ``bdu_narrow``
     - fast
     - 0.537 / 1.046
     - 0.435 / 0.539
     - 1.854 (``rpt_data[58]``)
     - -0.002

Abstract comparison
~~~~~~~~~~~~~~~~~~~

scripts/compare_abstracts.py compares the pins and outlines of the two revisions:

- both outlines have the same height, and the narrow one is narrower by exactly the cut
- both have the same pins, with the same direction and use
- every north, south and west pin has the same layer and rectangles in both
- every east pin has the same layer and height, moved west by the cut, and the east pins run in
  the same order from north to south

Supply pins are compared by name only, since the narrow outline has fewer straps. The cut is
worked out from the settings as the floorplan works out the die width. The script reads each
revision's east_cut_share (0 for ``bdu``, narrow_cut_share for ``bdu_narrow``) from its
flow/REVISION/setup.tcl with tclsh. The full outline's width is the full width in whole sites, and
the narrow width is that width less the share, rounded to 5 nm. For 3,616.32 um and a share of
0.025 this gives 3,525.91 um, a cut of 90.41 um.

The script prints each difference and exits with 1, or with 2 when a file or setting cannot be
read. ``make compare-abstracts`` runs it on the two abstracts, as part of ``make handoff``, and
``make compare-placed-pins`` on the placed layouts (6_detail.def), in ``make ci``. In runs 024 and
025 it passes on the abstracts, with 36 west, 66 east, 21 north and 21 south pins of 146 and a cut
of 90.410 um. A narrow abstract with ``smp_data[5]`` one track (0.42 um) north, or a placed DEF
with ``rpt_data[17]`` one track north, fails.

From release 1.4 ``make compare-abstracts`` also holds each revision's abstract to the pin table of
the abstract that release 1.3 delivered for it: ``bdu`` to tests/cases/pins/release_1.3_bdu.txt
(from ``bdu_si``) and ``bdu_narrow`` to release_1.3_bdu_narrow.txt (from ``bdu_narrow_si``). A
table holds the abstract's SIZE and every pin, supplies included, with its direction, use, edge
and each shape's layer and rectangle in microns. The script's ``--table`` mode fails on a
different SIZE, a pin missing or added, another direction or use, or any shape that differs, and
it refuses a coordinate off the database grid. Every comparison runs before the rule fails. The
tables were written from release 1.3's abstracts by ``--write-table``. On the abstracts of run 028
(release 1.3) the mode passes for ``bdu_si``, ``bdu_narrow_si`` and ``bdu``, with 146 pins and the
SIZE, and it fails on a copy of ``bdu_si``'s abstract with ``rpt_data[17]`` one track (0.42 um)
north. On release 1.6's abstracts in run 034 the revision comparison passes, with the same 146
pins and a cut of 90.410 um, and the abstract of ``bdu`` and that of ``bdu_narrow`` each agree with
their release 1.3 table in all 146 pins and the SIZE.

Status
------

Release 1.6 is run 034, a ``make signoff`` from a clean checkout of commit c5f4652 with
``--record``. It gave SIGNOFF PASS on both revisions (28 checks passed on each), and ``make``
reported no error. The project's checks of these notes passed in the same run: both abstract
comparisons, the Liberty check, scan shift through every chain and the four-state reset check on
the final netlists (section Modes and scan), the insertion delay (2.634 and 2.503 ns), the overflow
check and the crosstalk check. Run 034's DRC found no violation. Sign-off's goals ask for at least
release 1.2's hold at the fast corner, 33 ps in ``bdu`` and 85 ps in ``bdu_narrow``, and release
1.6 holds 36 and 99 ps (run 034). The top must leave the block's hold as the models give it, with
no margin taken from inside the block. Release 1.6 is tag v1.6, whose release run is run 035,
``make release`` on run 034's layouts: SIGNOFF PASS on both revisions with the release bars, the
record 17 of 17, and every project check passed in it, the Liberty check included.

The flow's layouts keep the route and the crosstalk within their limits. In run 034 no gcell edge
is over full capacity in either revision, before detailed routing and in the finish's fresh route.
The worst peak glitch is 0.139 (reset) and 0.134 (test control) of the supply in ``bdu`` and 0.086
and 0.135 in ``bdu_narrow``, against a budget of 0.20, and the clock's delta delay, late plus early
at the slow corner, is 0.097 and 0.070 ns, against 0.165 ns.

signoff/pending holds one row. Channel B's added height comes out of channel A, and the narrow
outline has no east column to take channel A's spill, so its gutter beside strip S starts placement
at 72.2% in run 034 against the floorplan's 65% (70.3% in release 1.5, 57.8% in release 1.3). No
height of channel B in the trials met both that budget and a global route with no overflow and no
rule given up (Floorplan and layout flow, section Channels), so channel B keeps 28 gcells and the
item stands under ``floorplan.bdu_narrow.gutter_s_density_at_start_of_placement``, which the
floorplan check reports as pending. Its cells route and time in run 034. Sign-off's DRC did not
check density (section Metal fill and density).

Release 1.5 is tag v1.5. Its release run (run 032, ``make release``) gave SIGNOFF PASS on both
revisions with the release bars on the layouts of run 031, a ``make signoff`` from a clean checkout
of commit f735d42.

Release 1.4 is tag v1.4. Its release run (run 030, ``make release``) gave SIGNOFF PASS on both
revisions with the release bars on the layouts of run 029, a ``make signoff`` from a clean checkout
of commit 4886897, and the project's checks passed in both runs.

Release 1.3 (tag v1.3) is run 027, on the layouts of runs 024 and 026. Run 028 rebuilt all four
of its levels from a clean checkout of commit 1cafc8a, byte for byte the same layouts, and signed
them off again. It delivered the ECO revisions (section
Release 1.3's ECO revisions). To rebuild it, check out tag v1.3 and run ``make signoff``, which
there builds and signs off all four levels.

Release 1.2 is run 025. It ran the sign-off command with its release bars on the layouts of run 024
and gave SIGNOFF PASS on both levels, and the project's checks of these notes passed in the same
run: the Liberty check, the abstract comparison, scan shift through every chain and the insertion
delay (2.830 and 2.768 ns). Run 024, which built those layouts, passed sign-off on both levels too.
Hold at the fast corner inside the block was 33 ps in ``bdu`` and 85 ps in ``bdu_narrow``. The
global router still found 29 and 64 gcell-edge tracks over capacity before detailed routing, and
the detailed router routed them clean.

Release 1.1 (run 023) carries the layouts of run 022, with 10 and 11 ps of hold at the fast corner
and a narrow port-register skew of 0.497 ns against 0.5 ns.

Release 1.3's ECO revisions
---------------------------

Release 1.3 delivered ``bdu_si`` and ``bdu_narrow_si``, release 1.2's layouts after a post-route
crosstalk ECO (run 026), because the crosstalk check found peak glitches of up to 0.26 of the
supply on the reset tree's root net and 0.42 on the test-enable tree's root net of ``bdu``,
against a budget of 0.20. The ECO routed 36 and 26 reset and test-control nets again under a wider
rule, sized up 12 and 9 drivers and added 36 and 11 hold buffers. Outline and pins stayed the
released ones and the timing moved by a few picoseconds (peak glitch at most 0.171 of the supply,
insertion delay 2.839 and 2.767 ns, hold at the fast corner 48 and 88 ps). Release 1.4 retires
these revisions and their configurations, since the flow now builds crosstalk rules in where the
nets are made (Floorplan and layout flow, section Crosstalk in the flow).
