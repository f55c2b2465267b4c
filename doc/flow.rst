Floorplan and layout flow
=========================

This note derives the BDU's floorplan from the measured cell areas and records what the flow
reaches through global routing in both outlines, ``bdu`` and the narrow revision ``bdu_narrow``.
The figures come from run 009 (runs/009_density.rst) on the complete RTL at its default
``LANES``. The flow's stages and the make targets that run them are listed at the end, followed by
the back end, which takes both outlines from placement to GDS and the timing views.

Die
---

Starting utilization counts the standard cells at the start of placement: the synthesized cells
with every register swapped for its scan twin and one tie cell for each tied pin. The floorplan
stage computes this area from the netlist before it draws the die.

.. list-table:: Standard-cell area at the start of placement, release 1.5
   :header-rows: 1

   * - Part
     - Area (um2)
   * - Synthesized cells (13,120 registers, 57,669 cells)
     - 1,065,334
   * - Scan flops in place of plain flops
     - 190,439
   * - One tie cell for each tied pin (SRAM ties and unreset flops)
     - 48,357
   * - Total
     - 1,304,131

Release 1.3 sized the die from this area: at 47% of the core outside the macros (5,899,603 um2),
with a margin of 4.80 um (ten sites) at the west and east and 3.78 um (one row) at the south and
north, a whole number of rows for the core height and the width solved from the area, it came to
3,616.32 x 2,411.64 um, an aspect ratio of 1.4995. The top has placed the block in that outline,
so the flow now holds it (``held_outline`` in flow/bdu/setup.tcl), and the area sets the
utilization: 47.06% for the netlist of release 1.5, whose area alone would give a die 1.44 um
wider. The floorplan report gives both widths.

The narrow revision moves the east edge west by 2.5% of the width, 90.41 um, to 3,525.91 um. Its
utilization is 51.08%, within the 56% that the specification allows.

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
two channels. The first split followed the planned cells of each channel, with every unit not
fenced elsewhere counted into channel A. That gave channel B 89 um, whose horizontal layers
overflowed at global route (run 005): strip N's pins, the east pins and the link's end all meet
there. Releases 1.0 to 1.3 gave channel B 150 um (149.76) and channel A the rest.

At 149.76 um channel B was full. The global route of release 1.3 left 29 (``bdu``) and 64
(``bdu_narrow``) gcell-edge tracks over the layers' full capacity after repair, and 3,843 of the
4,279 tracks over the adjusted capacity in ``bdu`` were horizontal ones in channel B.
scripts/overflow_map.tcl and scripts/overflow_map.py (``make overflow-map``) route a stage database
globally at full capacity and map it against the macros, keep-outs, fences and the 7.2 um gcell
grid. On release 1.3's routed database of ``bdu`` they show:

- The cut across channel B at the gutter's east mouth (x = 1,951.2 um) carried 661 horizontal
  wires against 657 tracks on Metal3 and Metal5. A TopMetal1 supply strap at x = 1,951.92 um drops
  its vias to the rails in every row on that cut, which costs about four tracks a gcell row. The
  nets there join u_bch and u_report (34), bank 8's interface and its neighbours (26), the read
  data of strip N's banks on their way to u_buffer.u_north (32), bank 8 and the link's north end
  (18), u_report, u_seq and u_acq, and arrive on Metal3 and Metal5 alike.
- The nets that found no room spilt onto Metal5 over the SRAMs' edge rows and stepped back into the
  channel through gcell edges without a vertical track: 22 such edges in ``bdu``, 61 in
  ``bdu_narrow``, all of capacity 0 and use 1, along strip M's top and strip N's bottom.
- Strip M's top edge lay 4.2 um above a gcell line and strip N's bottom edge 2.76 um above one. A
  gcell row whose centre lies over an SRAM keeps no vertical track towards the channel, so the rows
  on both edges were lost to channel B's vertical wiring.

.. image:: channel_b_mouth.png
   :alt: Channel B at the gutter's east mouth in release 1.3, horizontal use of each gcell at full
         capacity, overflowing edges marked

The demand at the worst cut, with the spilt nets, was 685 wires: one more gcell row for full
capacity, four for 90% of it and seven for the adjusted capacity by which the detailed router's
guides are made. From release 1.4 channel B spans 28 gcells, 198.6 um between the SRAM edges, with
each edge 1.5 um inside channel B's outer gcell row (flow/bdu/setup.tcl: ``channel_b_gcells``,
``gcell_edge_inset``). That adds seven rows of horizontal tracks, and the outer rows keep their
vertical tracks, so a net that runs on Metal5 over an SRAM's edge can step down inside them. Strip
N stands as high as that allows, 4.26 um below the core's top, and channel A takes the rest. The
first trial with both edges on gcell lines and 27 gcells left 13 edges over full capacity in
``bdu``, all of them the step down from an SRAM's edge row; with the inset and 28 gcells none was
left in either outline.

.. list-table:: Channel heights and planned densities (floorplan.rpt; the banks' interfaces
   counted into the channel in front of their pins)
   :header-rows: 1

   * - Channel
     - Release 1.3 height (um)
     - Height (um)
     - Planned cells (um2)
     - Planned density, bdu / bdu_narrow
   * - A, between strips S and M
     - 374.22
     - 321.12
     - 821,874
     - 73.2% / 75.1% (release 1.3: 62.6% / 64.2%)
   * - B, between strips M and N
     - 149.76
     - 198.60
     - 149,612
     - 21.7% / 22.2% (release 1.3: 29.1% / 29.8%)

Channel A's planned density is above the 50% that placement aims at, so part of its logic spreads
into the gutter beside strips S and M, which is the plan's reason for the gutter holding cells.
Channel A carried almost none of the overflow (14 tracks over the adjusted capacity in release
1.3). The floorplan check holds each region's density at the start of placement to 65%.

That budget and the route pull against each other in the narrow outline, which has no east column
to take channel A's spill. With channel B at 28 gcells its gutter beside strip S starts placement
at 72.2% on the netlist of release 1.6 with the report unit's fence (run 034; 70.3% on release
1.5's, 69.0% on release 1.4's, release 1.3: 57.8%), while the full outline's starts at 60.9%. On
release 1.6's netlist channel B at 29 gcells took channel A to 65.5% and this gutter to 72.9% (run
033, trial 5). Each trial below, on release 1.4's netlist, was judged at placement and global
route:

.. list-table:: Channel B's height against the narrow outline's gutter beside strip S (netlist of release 1.4)
   :header-rows: 1

   * - Channel B
     - Gutter beside strip S, bdu_narrow
     - Global route at full capacity, bdu / bdu_narrow
     - Rules given up in the guides' route
   * - 28 gcells, 198.6 um
     - 69.0%
     - 0 / 0 edges
     - none
   * - 28 gcells, global placement aimed at 0.55
     - 69.1%
     - not routed
     -
   * - 26, 25, 24 gcells
     - 65.9, 66.1, 65.2%
     - not routed
     -
   * - 23 gcells, 162.6 um
     - 63.2%
     - 22 / 56 edges
     - 42 / 35 nets
   * - 23 gcells, rules on tree nets over 1,000 um
     - 63.2%
     - 14 / 61 edges
     - band nets along the channels (count not kept)
   * - 23 gcells, rules on tree roots alone
     - 63.2%
     - 10 / 39 edges
     - 13 / 14 nets, clock trunks and the reset root among them

No height meets both. Channel B keeps 28 gcells, which routes with no edge over full capacity and
keeps every rule, and the narrow outline's gutter beside strip S stands in signoff/pending under
``floorplan.bdu_narrow.gutter_s_density_at_start_of_placement``. Its cells route and time (runs
029 and 031).

Regions
-------

The placer closes every region that holds cells to all other cells, clock and repair buffers
among them. Each fence therefore takes only the room its units need at the placement density of
50%, and channel A, which holds most of the logic and will hold most of the clock tree, is not
fenced.

.. list-table:: Fences (areas of ``bdu`` in release 1.6)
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
     - 77,004
   * - SRAM self-test
     - ``u_mbist``
     - middle of the gutter beside strip S, over the south pins
     - 12,534
   * - Ring
     - ``u_ring``
     - the whole gutter beside strip N, under the north pins
     - 230,982
   * - Report unit
     - ``u_report``
     - channel B over the gutter, ending at the gutter's east edge, less the rows below
     - 43,969
   * - Channel B
     - ``u_seq``, ``u_buffer.u_north``
     - channel B on both sides of the report fence, less three rows along strip M and the strip N
       bank fences
     - 469,844 (``bdu_narrow``: 456,921)

The bank fences keep each read register within a few rows of its macro's pins. Without them the
median register stood up to 141 um from its pins and many sat beyond their macro's width (run 006).
The link's two ends at the mouths of the gutter make each link bit run the gutter's length once,
between registers. The ring's fence fills its stretch of the gutter, which lies beyond channel B
and is no place for channel A's overflow: left open, it drew 40% of the acquisition's cells.
The report unit takes the decoder's 250-bit word from the gutter and sends 66 wires to the east
pins. Within the whole channel B fence it spread along the channel across the gutter's east mouth,
and the decoder's word crossed the cut there with it. On release 1.6's netlist the narrow outline's
global route then left 64 gcell edges over full capacity and gave up the rules of 56 nets: the cut
at x = 1,972.8 um carried 878 wires against 853 tracks (766 on release 1.5's netlist, whose report
unit stood further west), 59 of them between the decoder and the report unit (26 before). With the
report unit fenced over the gutter, neither outline has an edge over full capacity at global route
and the adjusted overflow fell from 4,653 and 5,594 to 2,094 and 3,520 (run 033).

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

Budget
~~~~~~

The plan budgeted 150 signals beside strip M and 40 beside strips S and N, about 40% of the
vertical tracks of a gutter 95 um wide. The gutter was built 370.08 um wide, so we derive the
budgets again from its free vertical tracks, at the same share.

- Metal2 and Metal4 are the kit's vertical layers, both on a pitch of 0.48 um with 0.20 um wires
  and 0.21 um spacing. Between the macro edges, 770 tracks of each layer keep that spacing from
  the macros.
- Nineteen TopMetal1 straps cross the gutter, 19.38 um apart. Under each strap a via stack joins
  every Metal1 rail to it, with pads 2.66 um wide on Metal2 and Metal4. The 6 or 7 tracks under a
  strap are therefore cut in every row and carry no vertical wire, 131 tracks on each layer.
- The layout has no routing blockage in the gutter.

.. list-table:: Vertical tracks in the gutter, both outlines
   :header-rows: 1

   * - Layer
     - Between the macros
     - Under the grid's via stacks
     - Free
   * - Metal2
     - 770
     - 131
     - 639
   * - Metal4
     - 770
     - 131
     - 639
   * - Both
     - 1,540
     - 262
     - 1,278

The straps and rails run the gutter's full height, so each strip has the same 1,278 free tracks
beside it, and 40% of them gives a budget of 511 signals beside each strip. The plan gave strips S
and N only about a tenth of the tracks. We keep one share for all three, because the gutter beside
them has no fewer free tracks.

scripts/gutter_tracks.py derives the budget from a layout's DEF, and the floorplan check takes its
budgets from it on the placed layout. On a routed layout the script also counts the signals that
pass each strip by their wires. A signal passes when its vertical wires in the gutter, together
with the repeaters that it passes through there, cover nine tenths of the strip's height. The
script then gives the most wires on Metal2 and Metal4 that cross one horizontal cut beside the
strip, with cuts 1 um apart, for the passing signals and for all nets.

.. list-table:: Signals and tracks beside each strip, bdu / bdu_narrow, run 012
   :header-rows: 1

   * - Beside strip
     - Budget
     - Signals, placed
     - Signals, routed
     - Their tracks at the busiest cut
     - All tracks at the busiest cut
   * - S
     - 511
     - 19 / 17
     - 17 / 17
     - 45 / 51
     - 450 / 462
   * - M
     - 511
     - 233 / 230
     - 117 / 143
     - 212 / 233
     - 1,014 / 1,005
   * - N
     - 511
     - 22 / 2
     - 48 / 21
     - 293 / 45
     - 713 / 742

The placed counts are the floorplan check's on the detailed placement of run 012, and the routed
figures come from the final DEFs of run 012, the layouts that sign-off read.

Every count is well inside the budget. The routed count beside strip M is the lower one because
both link fences reach into the strip's height (their registers stand from 1,005 to 1,043 um and
from 1,572 to 1,625 um, against a strip from 1,005 to 1,631 um), so a link bit covers only about
85% of it and 71 of the link's bits in bdu, and 80 in bdu_narrow, fall under the rule. The placed
count, with every link bit in, is the one held to the budget. A signal that branches in the gutter
takes a track for each branch, so the passing signals take more tracks than their number. Most of
that is the clock, scan enable and reset trees, which count as one signal each.

Note that the gutter beside strip M is busy all the same. At its busiest cut all nets take 1,014
of the 1,278 free tracks in bdu and 1,005 in bdu_narrow, mostly the local wiring of the BCH
decoder and the link fences.

Against the plan's budget of 150, the count beside strip M was missed in both outlines (run 009:
251 and 197). The link alone is 124 bits. In the narrow outline a further 56 signals join the
sequencer or the report unit in channel B to units in channel A directly, 10 join strip N's bank
interfaces or the north buffer to channel A, and 4 are the ring's. A logic cell in the gutter
still splits a signal in two, so cells placed there can hide part of the traffic; we left the
gutter open to channel A's overflow because closing it raised the count (run 004).

Pins
----

West pins lie on channel A, east pins on channel B, and north and south pins on the gutter, each
edge in interface order: west and east from north to south, north and south from west to east, and
buses from the highest bit. West and east pins are on Metal3, north and south pins on Metal4. North
and south pins stand on a pitch of whole tracks centred in the gutter. West and east pins keep the
places of release 1.3 whatever the channels' heights: the first pin from the south and the pitch
(flow/bdu/setup.tcl, ``west_pin_start`` 744.24 um and 4.20 um, ``east_pin_start`` 1,636.74 um and
2.10 um). In the narrow revision the east pins move with the edge and keep their heights, and the
north, south and west pins keep their coordinates. ``make compare-abstracts`` holds each
revision's abstract to the pin table of release 1.3's delivered abstract
(tests/cases/pins/release_1.3_bdu.txt and release_1.3_bdu_narrow.txt, written by
scripts/compare_abstracts.py from the abstracts of revisions ``bdu_si`` and ``bdu_narrow_si``):
every pin, supplies included, with its layer, shapes and coordinates, and the outline.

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
chains hold about 1,831 registers each and the ring chain 264. ``scan_en`` gets a buffer tree from the
design repair after stitching, which the clock tree stage replaces with a designed tree (section
Crosstalk in the flow).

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
on both placed DEFs. ``make ci`` runs the register-transfer checks of sign-off, then ``place``,
``eq``, ``early`` and ``check_floorplan``.

Back end
--------

The back end takes each outline from its detailed placement through the clock tree, detailed
routing, an ECO round on extracted wires and the finish, to GDS and the timing views. The clock
tree stage reads 6_detail, so 7_route stays a routability check of the placed database and no
later stage reads it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Output
   * - Port buffers, clock trees, repair
     - flow/lib/cts.tcl
     - 8_cts
   * - Diodes at the SRAM inputs, global routing, repair, antennas, detailed routing
     - flow/lib/route.tcl
     - 9_route
   * - Check and repair on extracted wires
     - flow/lib/eco.tcl
     - 10_eco
   * - Antenna re-check, fill, checks
     - flow/lib/finish.tcl
     - 11_finish, and final/bdu.odb, final/bdu.def, final/bdu.v
   * - GDS
     - flow/lib/gds.tcl
     - final/bdu.gds
   * - Timing views, one session for each corner
     - flow/lib/views.tcl
     - views/

The place-and-route tool's own steps stand as procedures in tools/layout.tcl. The scripts above
call them and otherwise use OpenROAD's commands.

- ``build_register_tree`` and ``build_macro_tree`` build the register trees and the SRAM clock
  branch.
- ``repair_on_extracted_wires`` runs the routed repair rounds of the ECO stage.
- ``mend_route_markers`` mends, where they stand, the markers that the router's check still finds.
- ``count_wiring_faults`` counts open, shorted and dangling wires.
- ``write_layout_gds`` writes the GDS.

Settings
~~~~~~~~

The stages after placement share flow/lib/backend.tcl.

- Setup is timed at the slow corner and hold at the slow and fast corners. From the clock tree on,
  the scan-shift constraints join as two more scenes, so that repairs and counts cover both modes.
  The finish and the views read the functional constraints only.
- The SRAM's Liberty views give the read data's capacitance limit in farads under a pF unit. Each
  run reads a copy in the block's folder (liberty/) with the kit's 0.064 pF, and the kit's files
  stay as they are.
- Repairs size and buffer only, as at placement, so that the routed netlist can still be proved
  equal to the RTL.
- Slew and capacitance are repaired with a margin of 15%, because sign-off extracts 12% more
  capacitance at the slow corner than the kit's nominal rules.
- Hold is repaired to a margin of 0.1 ns, for the wires that extraction will add and the SRAMs'
  steep hold tables.
- Estimates and extraction use the kit's rules. Each extracted SPEF is copied for each corner with
  its capacitance scaled as sign-off scales it (integration notes, section Timing views).

Clock tree
~~~~~~~~~~

The stage starts from the functional constraints with ideal clocks, in which the SRAM clock pins
arrive 0.4 ns ahead of the registers.

Port buffers go in first. Every port that switches meets the logic through a buffer of its own at
its pin, which sign-off requires, and clock and constant ports are left out. The port buffering
passes over an input that already drives a buffer beside logic, so the stage puts an
``sg13g2_buf_4`` in front of all the loads of such an input.

The SRAM clock pins are then taken off ``clk``, and the builder makes one register tree for ``clk``
and one for ``ring_clk``. The register tree is thus balanced without the SRAMs, and their advance
does not push the registers later. The settings are in flow/bdu/clock.tcl.

.. list-table:: Register trees
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Sinks in a cluster
     - 8
     - The kit's fanout limit of 8 binds clock nets as well.
   * - Distance between buffers
     - 800 um
     - The trunk crosses up to 5 mm from the west pin to the far corner of channel B. At the
       builder's own spacing of about 150 um the tree was 51 cells deep and 5.3 ns late (run 009).
   * - Slew on every clock net
     - 0.25 ns
     - Keeps the loads of the clock gates small, which come in one size only. With 800 um, the
       tree fell to 17 cells deep and the latest register to 2.9 ns (run 009).
   * - Skew bound
     - 0.3 of the period
     - The builder reads a bound under 1 as a share of the period, so this leaves it free (3.3 ns)
       and it builds its own balance, about 550 ps across the registers at the slow corner. A
       share of 3% or less gave 389 ps on 9% more clock wire, with more global-route overflow near
       channel B, and the narrow outline's detailed routing did not converge (run 011). Useful skew
       is off.
   * - Slew aim at the register clock pins, slow corner
     - 0.15 ns
     - Sign-off holds register clock pins to 150 ps at the typical corner. An aim of 120 ps with a
       hard limit of 150 ps gave more overflow in the narrow outline, and the limit alone gave no
       sharper leaves on the placed tree (run 011).

The clock gates come in one size, and the builder leaves each gate driving the root buffer of its
branch wherever that lands. In run 011 the report unit's data gate drove 0.12 pF at a slew of
0.76 ns on the way to ``rpt_data``'s registers. A gate whose output reaches a load more than 50 um
away therefore gets an ``sg13g2_buf_8`` beside it, in the gate's fence where it has one, which
drives the branch; 30 to 40 gates in each outline.

The SRAM clock branch is built next. A buffer (``sg13g2_buf_16``) is placed beside the ``clk`` pin
at the west edge of the core and drives a net of its own to the twelve SRAM clock pins, on which
the builder makes a tree with the same cluster size, spacing and slews. The SRAMs thus see only the
trunk's delay. An advance built from cells shrinks with them at the fast corner, where the SRAMs'
input hold binds, so the branch takes the whole trunk rather than a fixed skew. With the SRAM pins
on the register tree and 0.4 ns given to the builder as skew, run 009 kept only 0.13 to 0.2 ns at
the fast corner, and hold repair put about 1,100 delay cells in front of the SRAM pins, in the most
crowded rows. With the branch, no SRAM input missed hold before repair and about 300 hold cells went
in. The advance that the branch gives is in the integration notes, section Clocks.

Each SRAM clock pin then gets a buffer of its own (``sg13g2_buf_4``), at the pin's x and just
outside the 5 um keep-out of the pin edge, so that the branch's long wires end at buffer inputs and
not at the SRAMs' pins. In run 010, before these buffers, one leaf of the branch drove a long wire
to bank 1 of ``bdu_narrow``, whose clock slew reached 0.963 ns against a limit of 0.595 ns.

The synchronized resets, the clock gates' test enables and, from release 1.4, ``scan_en`` are built
as buffer trees of their own, before the clock trees. Their loads are split by band first: the
rows between two strips and the gutter beside each strip are bands of their own, and loads level
with a strip outside the gutter join the nearer channel's band. Each band gets a tree up to one
buffer, which stands in the gutter; a trunk buffer in the gutter, midway between the lowest and the
highest band root, drives them, and the root beside the driver drives the trunk buffer, so that
only the root's and the trunk's nets leave a band. A buffer stands at the load nearest the middle
of its group and joins that load's fence. In run 022 the trees
were split by position alone, and legalizing moved channel B's buffers, which belonged to no
fence, across strip M into channel A. Their nets then crossed the SRAMs, where the vertical layers
have no tracks, and the tree nets took 368 of the narrow outline's 803 overflowed gcell edges at
full capacity.

Once the trees are in, the constraints are read again with the tree marked as built. Each port
budget then counts from the register nearest the clock's mean arrival, the ideal advance on the
SRAM clock pins is dropped, the clocks are propagated, and the scan-shift scenes join. Repair then
runs on placement estimates: slew, capacitance and fanout with their margins, setup, hold to its
margin in every scene, and setup again. Detailed placement and a placement check close the stage.

The arrival reports (8_cts.clock_before_repair and 8_cts.clock) give the late arrival of ``clk`` at
the slow corner at the SRAM clock pins, at the bank interfaces' registers and at all registers, the
SRAM branch's advance over the bank registers at the slow and fast corners, and the insertion
delay, which is the latest of them. An insertion delay over 3.0 ns is printed in the log and does
not stop the stage.

Routing
~~~~~~~

The router uses Metal2 to Metal5 for signals and clocks. Global routing takes a share off each
layer's capacity (Metal2 0.4, Metal3 0.3, Metal4 and Metal5 0.15), because Metal2 and Metal3 give
up more to pin access and the grid's vias than the layers above.

The stage first puts a diode (``sg13g2_antennanp``) at each SRAM input pin whose nearest driver
lies more than 300 um away, just outside the keep-out of the pin edge, and detailed placement
legalizes them. The SRAM's abstract carries no antenna figures, so the flow's antenna check passes
nets into its pins that sign-off counts over the ratio. In run 010 this was bank 5's
``A_BIST_ADDR[3]`` in ``bdu``, at 243 against 200. A diode at every SRAM input, 3,456 of them,
crowded the pin edges so that global-route overflow reached 42,172 (run 011); at 300 um there are
a few tens.

A net with pins on both sides of strip M, all of them more than 300 um from the gutter, then gets
an ``sg13g2_buf_8`` in the gutter beside the strip, which drives the loads across it. The global
router looks for a route near the box of a net's pins. Without a way round the SRAMs in that box,
such a net was routed straight over them. In run 022, 744 of the narrow outline's 803 overflowed
gcell edges at full capacity lay over strip M, 527 of them under seven nets that each crossed it
outright, three of those signal nets. In run 024, 16 nets of the narrow outline and 11 of the full
one got a repeater. The same pass runs again after repair on the global routes. A repeater for every such net
that misses the gutter, however near, gave more overflow in both outlines. Held nets, the reset
and test-control trees, are left to their builder.

Before the first global route the stage gives the crosstalk rules to the nets that the tree stage
did not reach (section Crosstalk in the flow), and the nets that have a rule are routed first: the
global router plans their room before the rest and gives way with them last (``route_first`` in
tools/layout.tcl, a bound of 1.5 times the net's span plus 100 um on its length). Where a rule would
overflow a gcell the router gives it up and routes the net like any other (GRT-0273). Every global
route of the stage goes through ``route_globally``, which keeps the nets whose rule it gave up, and
9_route.rules lists them for each route; a rule given up in the route whose guides the detailed
router follows stops the flow. In the first trial of release 1.4, with a rule on every tree net
over 150 um (690 nets), the router gave up 88 to 122 of them, root nets among them; with the rule
on the nets driven at drive 16 (120 and 125 nets) it still gave up about 20 in each outline, all of
them long nets across the congested channels; routed first, it gave up none. A route that finds
no congestion writes an earlier route's markers into its report (GRT-1279): the markers are dropped
before each route, and the message stops the flow.

The first global route allows congestion. Repair runs on its routes in the same order as at the
clock tree, and detailed placement legalizes what it added. The stage then routes globally again
and repairs antennas on those routes, before the detailed router fixes the wires' layers, with a
margin of 20% below the rule's ratios for the detours that detailed routing adds.

Overflow is measured against the layers' full tracks and against what the adjustments leave, from
which the guides for detailed routing are made. The adjusted figure overstates. In run 010 it was
11,020 in ``bdu`` and 10,991 in ``bdu_narrow``, against 476 and 123 at full capacity, and detailed
routing finished both with no violation.

The specification asks for no overflow at full capacity before detailed routing.
``make overflow-check`` (scripts/check_overflow.py, part of ``make signoff``) reads both figures from
each outline's 9_route.global.timing, and from the finish's fresh global route of the final
placement (11_finish.global.timing, shown as ``BLOCK_final``), and fails on any overflow at full
capacity, unless the outline stands in signoff/pending as ``overflow.BLOCK``; such a row fails once
its outline has none. A report without the figures fails too. On run 024's reports it fails on 29
and 64 without the rows, and with them prints both as pending. A report that lacks
``full_capacity_overflow_edges`` failed, and so did a row for an outline whose report gave none.

The detailed router runs up to 64 passes within a limit of 30 minutes. A route that leaves
violations stops the flow, and the unfinished database is written as 9_route_unfinished for a look
at where it failed. Antennas on the routed wires are counted and do not stop the stage.

ECO
~~~

The ECO stage checks and repairs the routed block on extracted wires. It writes the routed database
as it read it before it extracts, and again only after a repair changes it, because extraction
drops the router's patches. flow/lib/eco.tcl holds the steps as procedures, and each block's ECO
file (flow/bdu/eco.tcl; flow/bdu_narrow/eco.tcl takes it and adds a step) calls them with its
settings, in its order: the crosstalk nets left over (section Crosstalk in the flow), the check and
the repair rounds, clock pins far from their leaf, the pass on the spread parasitics, the end
rounds, and in the narrow outline the hold misses; after the block's steps, the weak drivers of the
quiet nets. A block's ECO file is an input of the ECO stage alone, so a change in it reruns the
ECO and the finish only.

The check extracts with the kit's rules, scales a copy for each corner and counts the ends and pins
that break a check in either mode: setup and recovery at the slow corner, hold and removal at both
corners, and the slew, capacitance and fanout limits. If any count is above zero, up to three rounds
of repair on extracted wires follow, each routed again and undone if it loses. Hold keeps the
flow's margin, and the rounds' routing shares a limit of 20 minutes, so that a round that cannot
close is given up rather than left running.

The rounds repair slew and load only where the nominal extraction breaks a limit. What the slow
corner's extra capacitance still breaks is repaired on the scaled parasitics, with an incremental
global route, detailed placement and a detailed route under the same limit.

A second pass on the spread parasitics then lifts the case analysis, so that repair reaches the
nets that the constraints hold constant (the clock gates' test enable, which sign-off still holds
to the slew limit), sizes up each clock driver with a load over 0.2 ns at the slow corner, a step a
round (sign-off holds register clock pins to 150 ps at the typical corner), repairs hold where it is
under 15 ps, and buffers again a port that the repairs left without its buffer; it is routed
incrementally under the same limit. Both outlines run the same passes: the resets and test enables
are trees of their own from the tree stage on, so the repairs no longer string buffers on them.
The hold margin of 15 ps covers the difference between the flow's timer and sign-off's at the SRAM
inputs (run 017: 5 ps against -1.7 ps at one pin).

The same pass brings the latest clock pins forward. The tree stage sizes the clock cells on
estimates, and in run 020 the routed tree put the latest registers 0.55 ns after the tree stage's
figure. Two causes were read on the routed database:

- A gate tree's buffers sized on estimated wires. Bank 5's read-data gate tree had a root
  ``sg13g2_buf_4`` driving 0.16 pF extracted against 0.10 pF estimated, at 0.31 ns of slew, and a
  leaf of the same size behind it (0.38 and 0.35 ns).
- Legalization in the crowded channels. When repair and hold cells go in, detailed placement pushes
  clock buffers aside as well as logic. In the first trial of the sizing below it moved the same
  root buffer 640 um along channel B, which put those registers 0.62 ns later, and in the narrow
  outline a leaf that had just been sized up went 880 um from its registers.

Every register and SRAM clock pin whose late arrival at the slow corner, with the derates, is over
2.85 ns (the specification's 3.0 ns less 0.15 ns for the routes that the later passes change) has
its path walked back to the clock port. Each buffer or inverter on those paths is tried one size
up, the worst slew at its loads first, on the extracted wires. The size is kept only if the larger
cell fits where it stands, clear of fixed cells and other clock cells, if the pins behind it come
earlier, and if no pin within 0.3 ns of the aim comes later than the latest before. Then every cell
that drives a clock net is locked in place while the pass repairs hold and setup and legalizes, so
that the other cells make room. In run 022 this took 24 cells a size up in ``bdu`` and 32 in
``bdu_narrow``. A repeater halfway along a detoured tree net was tried as well and dropped, since it
gained 17 ps on bank 1's path of run 020 and put 961 more pins of the narrow outline over the aim.

A loop of up to three rounds then closes what the passes leave. A net with a pin still over its
slew or capacitance limit is one that the router took round an SRAM strip, further than global
routing had judged. It gets one repeater (``sg13g2_buf_8``) for its loads over the limit, or for
all of them where the driver's own pin is over, halfway along the routed path to the farthest of
them, read from the net's wire as a graph of its points; on a held tree the driver is sized up
instead. In run 020 this mended the narrow outline's ``u_buffer._3919_/B1`` (a route of 3.3 mm at
4.27 ns) and a reset leaf that the tree stage's slew repair had moved 680 um from its registers.
After the repeaters, hold under 10 ps in any scene is repaired again to 15 ps with the clock cells
locked: in the first trial of the sizing, bank 8's ``A_DIN[18]`` of ``bdu`` read 4 ps in the flow
and -1.5 ps at sign-off. Slew that the hold cells break goes to the next round's repeaters, since
repair_design in that place strung 22 more buffers on the chain from ``ring_rst_n`` and broke its
setup by 0.28 ns. The counts left after the stage are recorded and do not stop it.

Before the spread pass, register clock pins far from their leaf are moved. The tree builder
clusters clock pins by distance alone: in run 033 a leaf ``sg13g2_buf_16`` in channel B also
clocked a bank-interface register in channel A, across strip M over 2.1 mm of wire, and sign-off
read 435 ps of slew there at the typical corner. The spread pass sizes only drivers that have a
larger size. So a register clock pin over 0.2 ns at the slow corner behind a leaf of the largest
size moves to the nearest leaf of the same source (the same clock gate or port, through buffers and
inverters of the same parity) that drives fewer than eight loads, and both leaves are routed again.

After the block's steps, every reset net (back from the registers' reset pins through buffers and
inverters) and test-control net that a buffer or inverter of drive 1 or 2 drives is mended as the
crosstalk nets are: a stronger driver where it fits within 15 um, double spacing or width, routed
again. The routed database's crosstalk check sees the nets as routing left them, and the ECO's own
routing later put switching wires beside them: in run 033 a reset net of 19 um between two repair
buffers, never near the budget at routing, peaked at 0.216 of the supply. In run 034 the step mended
32 nets in each revision, 14 of their drivers sized up.

The narrow outline's ECO file ends with the hold misses. Its first layout with channel B at
198.6 um held 72 ps at sign-off's fast corner, on bank 11's and bank 8's SRAM inputs, against the
85 ps that its release 1.2 layout held and that signoff/bdu_narrow.toml now asks as a goal. Every
end under 100 ps at either corner on the flow's timer gets hold cells, no other end is padded, the
placed cells are locked while the new ones are legalized, and neither delay cells nor
``sg13g2_buf_1`` are used (``repair_hold_misses`` in tools/layout.tcl).

Finish
~~~~~~

Nets that the ECO routed anew can break the antenna rule again. The finish checks antennas first,
and a net that fails gets diodes or bridges, with a margin of 10%, and is routed once more. Fill
follows, with plain fill cells only, because the kit's decap cells break its rule M1.b.

The checks are a placement check, the router's own DRC check (markers that remain are mended where
they stand), an antenna check, a count of open, shorted and dangling wires, and the supply and
macro checks of placement. A cell off the supplies, a supply cut from the grid or an illegal macro
stops the stage. The router, antenna and wiring counts are recorded and do not stop it, and
sign-off's DRC, LVS and antenna checks judge the result.

After its outputs the finish routes the final placement globally afresh, at the layers' full
capacity and with their adjustments, the nets with a rule first, for the overflow figures alone
(11_finish.global.timing, 11_finish.rules), since the ECO stage routes again what it changes. The
rules that this route gives up are listed and stop nothing, since no router follows it.

The finish writes 11_finish and the block's final database, DEF and netlist in final/, named
``bdu`` in both outlines.

GDS and timing views
~~~~~~~~~~~~~~~~~~~~

The GDS stage streams out final/bdu.gds with the kit's technology file and copies in the kit's
layouts of the cells and the SRAM unchanged. The SRAM's library holds bit-cell parts that have no
layout of their own, and these may stay empty.

The views are written once for each corner (slow, typ and fast), each in a session of its own,
because a timing model made with several corners loaded takes the slow clock-to-output at the fast
corner too. A session reads the functional constraints without their driving cells, since a timing
model would count the clock port's driver into every arc, marks the tree as built, extracts, scales
the parasitics for its corner, and writes the SPEF and the timing model. The slow session also
writes the abstract, with every occupied layer obstructed over the whole outline, the constraints as
the timer holds them, and the netlist. The files are listed in the integration notes, section
Timing views.

Results of run 010
~~~~~~~~~~~~~~~~~~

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
   * - Global-route overflow, adjusted / full tracks
     - 11,020 / 476
     - 10,991 / 123
   * - Router violations
     - 0
     - 0

Run 011 chose the tree's settings, the buffers at clock gate outputs and SRAM clock pins and the
diodes at SRAM inputs (runs/011_tree_and_diodes.rst); run 012 took both outlines to GDS and sign-off
with them (runs/012_second_signoff.rst). No run record covers the views.

Insertion delay
~~~~~~~~~~~~~~~

The specification caps the insertion delay of ``clk`` at 3.0 ns at the slow corner, SRAM clock
pins included. ``make insertion-check`` measures it on each final layout with
scripts/insertion_delay.tcl, in one timer session for each corner. A session (its first part,
scripts/corner_session.tcl, is shared with the crosstalk check) reads the final DEF,
extracts it with the kit's rules and the cut resistances that sign-off sets, scales the
capacitance for its corner as sign-off does, and reads the functional constraints with the tree
marked as built, so that their 5% derates apply. It takes the late arrival of the rising edge at
every register and SRAM clock pin. The check fails at the slow corner above the limit, and at any
corner when a clock pin has no arrival or clk reaches fewer than the twelve SRAM clock pins or
12,000 register clock pins. The mean of the registers' arrivals, midway between early and late, is
the clock arrival that sign-off reports, and the two agree to the picosecond on run 012.

.. list-table:: clk arrivals on the final layouts of run 012
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Latest arrival, slow corner
     - 3.731 ns (``u_seq.g_entry[3].start[7]``)
     - 3.821 ns (``u_seq.g_entry[7].start[22]``)
   * - Latest arrival, typical / fast corner
     - 2.341 / 1.541 ns
     - 2.417 / 1.612 ns
   * - Earliest register, slow corner
     - 2.983 ns
     - 2.877 ns
   * - Latest SRAM clock pin, slow corner
     - 1.547 ns
     - 1.974 ns
   * - Clock pins over 3.0 ns, slow corner
     - 12,792 of 12,863
     - 11,501 of 12,863
   * - Register mean, slow corner (sign-off's clock arrival)
     - 3.012 ns
     - 3.005 ns

In run 012 both outlines missed the limit, and the miss belonged to the whole register tree,
since even the earliest register arrived within 0.13 ns of the limit.

Clock tree budget
~~~~~~~~~~~~~~~~~

The budget below is taken at the slow corner with the 5% derate, from the cell delays that the
tree stage's estimates gave in run 013 (the latest path of the narrow outline, to
``u_report.header[60]``). A buffer of the tree costs 0.20 to 0.24 ns with its wire, whether a
``sg13g2_buf_8`` or ``_16``. The kit's fanout limit of 8 binds the clock nets too.

.. list-table:: Insertion delay budget, slow corner
   :header-rows: 1

   * - Part
     - Levels
     - Budget (ns)
   * - West pin to the farthest region: along channel A, up the gutter and along channel B, about
       4.5 mm with buffers up to 1.4 mm apart
     - 4
     - 0.9
   * - Branches down to a clock gate's input: about 13,400 sinks (registers and gates) at a
       fanout of 8 need 4 more levels and a leaf
     - 4
     - 0.9
   * - Clock gate, and its buffer where its output is slow
     - 1 to 2
     - 0.35
   * - Behind a gate: a region of at most 200 um with up to 64 registers
     - 2
     - 0.45
   * - Routing on the extracted layout against the estimates
     -
     - 0.4
   * - Total
     - 11 to 12
     - 3.0

The budget leaves nothing to spare, so it holds only where a gate's registers lie close together
and the routed clock nets take no long detours. The flow therefore splits the registers of each
clock gate into regions of at most 200 um, with a copy of the gate at the middle of each region
(446 copies in the full outline, 376 in the narrow one), lets the tree's buffers stand up to
1.4 mm apart, and buffers a gate whose output is slower than the tree's aim. The last row is the
weakest. In run 015 the latest register of the full outline was 2.618 ns on the tree stage's
estimates and 3.167 ns on the routed layout before the ECO stage, where a leaf of the tree drove a
net that the router took round the SRAM strip (0.41 pF against about 0.1 pF estimated, 0.8 ns for
that stage against 0.2). On the final layouts of run 020 the check gave 3.138 ns in the full
outline (58 clock pins over 3.0 ns) and 2.964 ns in the narrow one, against 3.731 and 3.821 ns in
run 012. Sizing every clock driver to a slew of 0.15 ns in the ECO (run 019) lowered the mean by
0.16 ns but moved other branches later (3.640 ns) and broke hold by 0.52 ns: legalization had
pushed the clock cells that stood beside the larger ones aside. The ECO now sizes only the drivers
on the late paths, keeps a size only where it fits in place and gains, and locks the clock cells
while it legalizes (section ECO). On the final layouts of run 022 the check gives 2.887 ns in the
full outline and 2.948 ns in the narrow one.

Crosstalk
~~~~~~~~~

Sign-off times the layout with couplings grounded at their nominal value and has no noise check.
Two hazards are left for the project. A glitch on a net that should stay quiet in operation (a
reset tree, ``scan_en`` or ``test_mode``) clears registers, opens a clock gate or selects the scan
input of a register, and the delay that switching neighbours add to or take from a clock edge is
not in the timing. ``make crosstalk-check`` measures both on every final layout with
scripts/crosstalk.tcl and scripts/crosstalk.py.

The nets of each class are found by structure. Clock nets run forward from ``clk`` and
``ring_clk`` through buffers, inverters and the clock gates' clock pins to register, SRAM and gate
pins. Reset nets run back from every set and reset pin through combinational cells, and belong to a
synchronized reset's tree when they reach ``rst_n`` or ``ring_rst_n``. The ties of registers
without a reset are left out. Test-control nets run forward from ``scan_en`` and ``test_mode`` to
the clock gates' test enables, the scan multiplexers and the synchronizers' bypass. A master that
the trace does not know stops the check. The layout is extracted as sign-off extracts it, with the
couplings kept, and the capacitance is scaled for each corner as sign-off scales it.

**Peak glitch.** Each quiet net is taken as its extracted RC network, held at its driver by the
driving cell's output resistance, with every coupling to a switching neighbour driven by a ramp of
that neighbour's fastest edge at the corner. All neighbours switch at once and in the same
direction, and the network is solved in time for the peak at each receiver. The driver's
resistance comes from the slope of its Liberty transition table at the largest loads, divided by
ln 4 for the 20 to 80% slews of the kit, and each receiver adds its pin capacitance. Reset and
test-control nets do not switch in operation, so as neighbours they only load. We hold the peak
glitch at every receiver to 20% of the corner's supply. The kit's gates switch near half the
supply, so this leaves more than 30% of the supply for the receiver's own noise margin, and the
budget is the same share at 1.08, 1.2 and 1.32 V.

**Clock delta delay.** The clock arrivals are timed three times on the same extraction: with the
couplings grounded at their value, as sign-off times, and with each clock net's couplings to
switching nets scaled for a neighbour switching against the edge and with it. Within the clock
edge a slower neighbour moves by only the ratio of the two slews, so the scale runs from 1 (a
neighbour much slower than the clock edge) to 2 or 0 (one at least as fast). The clock's own
slew at its driver is taken at its greatest, and the neighbour's at its least. The differences
give each clock pin's late and early delta.

The specification's 0.33 ns of setup uncertainty is what the timing leaves to the source clock's
jitter once the tree is built and its skew is timed. Crosstalk on the tree is not in the timing
either, so it must fit in the same 0.33 ns. We give each half: 0.165 ns for the source's period
jitter and 0.165 ns for crosstalk. A setup check sees the launching edge late and the capturing
edge early, so the check holds the sum of the worst late delta and the worst early delta over all
clock pins to 0.165 ns, which bounds any pair of pins. The latest ``clk`` arrival at the slow
corner with its own late delta must also stay within the specification's 3.0 ns of insertion
delay.

The budgets stand in the blocks' sign-off configurations, signoff/bdu.toml and
signoff/bdu_narrow.toml (``crosstalk_glitch_share``, ``crosstalk_clock_delta_ns`` and
``crosstalk_insertion_limit_ns`` under ``[vars]``), and the check's make rules in scripts/checks.mk
beside the other project checks. A configuration without one of them stops the check. The report
(build/checks/crosstalk/BLOCK/report.txt) lists each class's worst nets with their length, total
and coupling capacitance, worst switching neighbour and peak glitch, the receivers over the
budget, and the worst clock pins. A miss that the project carries stands in signoff/pending as
``crosstalk.BLOCK``. From there the check failed on release 1.3's ``bdu`` layout (peak glitch 0.264
of the supply on the reset root and 0.416 on the test-enable root, 23 nets over the budget) with
that row taken out, and passed on release 1.3's ``bdu_si``.

The model leaves out timing windows, so every neighbour switches at the worst moment, and the
receivers' noise immunity, for which the kit's Liberty has no tables. It is a bound, not a
simulation of the cells.

Crosstalk in the flow
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 met the budgets only in the ECO revisions ``bdu_si`` and ``bdu_narrow_si``, which a
post-route ECO made from the flow's layouts (runs/026). The worst test-control nets there were made
by repair (``net8145`` behind an ``sg13g2_buf_2`` at 0.34 of the supply, ``net25912`` behind an
``sg13g2_inv_1`` at 0.33), since ``scan_en`` kept the tree that repair built at scan stitching, and
the reset and test-enable roots crossed the block (6,760 and 4,061 um). From release 1.4 the flow
builds the rules in where the nets are made, and the ECO revisions are retired.

- **Trees.** ``scan_en`` is built as a designed tree at the clock tree stage, as the resets and the
  clock gates' test enables are: at most 8 loads a buffer, each buffer of drive 4, 8 or 16 by its
  group's span, joining its load's fence, and held against repair, so that no repair adds a cell on
  a reset or test-control net. Loads level with a strip but outside the gutter (the full outline's
  east column) join the nearer channel's band. Each band's last buffer stands in the gutter, level
  with its loads, and a trunk buffer in the gutter midway between the lowest and the highest band
  roots drives them, so that the root's own net runs only from its driver to the gutter.
- **Rules.** Tree nets driven at drive 16, and clock nets as long that the clock tree builder left
  without its own rule (it gives its trunks double spacing), get double width and spacing, or
  double spacing behind a driver of drive 1 or 2, before the first global route
  (``quiet_rule_span``, ``clock_trunk_span``: 600 um). The routing stage routes them first and
  stops if the router gives up one of their rules (section Routing).
- **Nets left over.** ``make`` measures the crosstalk of each routed database (9_route) as of a final
  layout, and the quiet nets whose peak glitch passes 80% of the budget at any corner go to the ECO
  stage (build/checks/crosstalk/BLOCK_route/candidates.txt). There each driver of drive 1 to 4
  takes the drive-8 cell of its function, or drive 4 where the larger cell finds no room within
  15 um, with every other placed cell locked; each net takes the rule and is routed again with the
  sized drivers' inputs (10_eco.crosstalk lists what changed). This runs first, so that the repairs
  after it see the new sizes and wires.

The first layout with the rules and trees (before the trunk buffer) read at most 0.201 of the supply,
on one ``scan_en`` leaf net of 239 um in channel B at the slow corner; its routed database listed
three nets over 80% of the budget, which the ECO stage routed again under the rule. The final
layout of that trial then read 0.116 (reset) and 0.146 (test) in ``bdu`` and 0.160 and 0.139 in
``bdu_narrow``, with a clock delta of 0.081 and 0.076 ns late plus early at the slow corner. The
run record gives the figures of the released layouts.

Stamps, reruns and reports
~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage's content stamp (build/flow/BLOCK/STAGE.hash) holds the tool versions, the synthesis
parameters, the thread count and the hashes of its inputs. Make rewrites a stamp only when that
content changes, and a stage runs when its stamp is newer than its database, so a stage reruns on a
change of content and never of dates alone. The inputs of a back-end stage are the database of the
stage before, its script, flow/lib/common.tcl, flow/lib/backend.tcl, tools/layout.tcl, the block's
settings in flow/bdu/ and flow/BLOCK/, and the functional and scan-shift constraints. The GDS and
each corner's views are stamped the same way on final/bdu.odb (final/gds.hash, views/CORNER.hash).
The sign-off tools' SDC procedures and the kit's views are not among the inputs.

To rerun from one stage, delete its stamp and make the target, as in:

.. code-block:: text

   rm build/flow/bdu_narrow/9_route.hash
   make gds

Each later stage then reruns when the database that it reads has changed. One outline can be built
alone by naming its database, such as ``make build/flow/bdu/10_eco.odb``.

``make cts`` builds both outlines through the clock tree, ``make detailed-route`` through detailed
routing, ``make final`` through the finish, ``make gds`` to GDS and ``make views`` to the timing
views. ``make routed-picture`` draws the routed ``bdu``, and ``make floorplan-picture`` its placed
floorplan with the strips, channels, gutter and fences, for the README. ``make signoff`` runs
``make gds``, then sign-off on ``bdu`` and ``bdu_narrow`` and the project's checks on both, the
final netlists' equivalence and the hand-off views with their checks. Release 1.3's ECO revisions
are rebuilt from tag v1.3.

Everything lands in build/flow/BLOCK/. Each stage writes its log (STAGE.log), whose last lines are
printed when it fails, and its reports under its own name.

.. list-table::
   :header-rows: 1

   * - Stage
     - Reports
   * - 8_cts
     - .clock_before_repair, .clock (arrivals), .timing and .timing.paths (setup at the slow
       corner, hold in every scene), .tree.rpt, .placement.rpt
   * - 9_route
     - .congestion.rpt and .full_congestion.rpt, .global.timing and its paths (timing and overflow
       on global routes), .placement.rpt, .drc.rpt, .antenna.rpt, .timing (router and antenna
       counts)
   * - 10_eco
     - .before and .timing (counts before and after, and whether the database changed), .slack and
       its paths, the extracted SPEFs of each check, .drc.rpt
   * - 11_finish
     - .antenna_before.rpt, .drc_antenna.rpt, .placement.rpt, .drc.rpt, .antenna.rpt, .checks
       (router, antenna and wiring counts), grid_VDD.rpt, grid_VSS.rpt
   * - gds
     - final/gds.log
   * - views
     - views/CORNER.log and the views themselves
