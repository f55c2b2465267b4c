Integration notes
=================

The BDU is a flat hardened block. It is built in two revisions from one netlist: ``bdu``, the full
outline, and ``bdu_narrow``, whose east edge stands 2.5% of the width further west to leave room
for the message processor. The block takes samples from the channelizer on its west edge and sends
reports to the message processor on its east edge. The configuration ring is on the north edge,
and scan and the SRAM self-test are on the south edge. The ports are specified in the interface
note (doc/interface.rst), and the flow that builds the block in the floorplan and flow note
(doc/flow.rst).

Neither revision is signed off yet. Figures below are taken from the run records and name their
run. Where no record gives a figure, we say so.

Outline
-------

Both revisions have their origin at the lower left corner of the die and the same height. The
macros, the core's west, south and north margins and every pin except the east ones have the same
coordinates in both. Both are written under the cell name ``bdu``, so the revision is told by the
folder that it comes from.

.. list-table:: Outline (run 009)
   :header-rows: 1

   * - Revision
     - Die (um)
     - Core (um)
     - Utilization at the start of placement
   * - ``bdu``
     - 3,616.32 x 2,411.64
     - (4.80, 3.78) to (3,611.52, 2,407.86)
     - 47.01%
   * - ``bdu_narrow``
     - 3,525.91 x 2,411.64
     - (4.80, 3.78) to (3,521.11, 2,407.86)
     - 51.03%

The floorplan sizes the die from the cell area of the netlist, so the outline can still change
until the RTL is frozen.

Pins
----

Each edge holds its interface in order, with buses from the highest bit. West and east pins are on
Metal3 and north and south pins on Metal4, at the die edge. The pins of an edge are spread over
their span on a pitch of whole tracks, at most ten, and centred in it. With the channel heights and
gutter width of run 009 this gives the pitches below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Layer
     - Span
     - Pitch (um)
   * - West
     - from north to south: ``clk``, ``rst_n``, ``smp_valid``, ``smp_data[31:0]``, ``epoch``
     - Metal3
     - channel A
     - 4.20
   * - East
     - from north to south: ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_ready``
     - Metal3
     - channel B
     - 2.10
   * - North
     - from west to east: ``ring_clk``, ``ring_rst_n``, ``cfg_in[7:0]``, ``cfg_out[7:0]``,
       ``cfg_shift``, ``cfg_update``, ``cfg_capture``
     - Metal4
     - central gutter
     - 4.80
   * - South
     - from west to east: ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - Metal4
     - central gutter
     - 4.80

In ``bdu_narrow`` the east pins move west with the edge, by 90.41 um, and keep their heights. The
north, south and west pins keep their coordinates. This is the narrow revision's acceptance
condition, and the abstract comparison checks it (section Hand-off views).

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' array supply (``VDDARRAY!``) is
joined to ``VDD`` inside the block. The supply pins are the block's TopMetal1 straps, 3 um wide,
which run north to south over the full core height. Each supply has a strap every 38.76 um, ``VSS``
from x = 13.92 um and ``VDD`` 19.38 um east of each ``VSS`` strap. That gives 93 straps of each
supply in ``bdu``, and 90 of ``VDD`` and 91 of ``VSS`` in ``bdu_narrow``. Inside the block, Metal1
rails reach the straps through stacked vias, and Metal5 straps over each macro join its Metal4
supply pins to them.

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

IR drop
-------

Static IR drop is held to 3% of the supply on each rail, from the crossings to the cells and SRAMs
of the block. This is the block's own share. The drop of the top's grid from its supplies down to
the crossings adds to it and is the top's budget.

In run 010 the IR check passed in both revisions. The record does not give the drop itself.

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

.. list-table:: ``clk`` insertion delay on the final layouts of run 024
   :header-rows: 1

   * - Figure
     - ``bdu``
     - ``bdu_narrow``
   * - Latest arrival, slow / typical / fast
     - 2.830 / 1.824 / 1.238 ns
     - 2.768 / 1.774 / 1.255 ns
   * - Register mean, slow (the reference of the port budgets)
     - 2.283 ns
     - 2.242 ns
   * - Earliest SRAM clock pin, slow
     - 1.362 ns
     - 1.383 ns

Both revisions meet the limit, with 0.170 and 0.232 ns to spare. A top that balances its trees to
3.0 ns therefore needs no allowance for the block. Run 012 measured 3.731 and 3.821 ns, run 020
3.138 and 2.964 ns, run 022 2.887 and 2.948 ns.

The twelve SRAM clock pins are on a branch of their own. It starts at a buffer beside the ``clk``
pin and ends in a buffer at each SRAM clock pin, so the SRAMs see only the trunk's delay and their
clock arrives ahead of the bank registers that face them. Design review case R10 asks for about
0.4 ns, which covers the SRAMs' input hold at the fast corner and gives the read path as much more
time. The branch gives more than that, since it takes the whole trunk.

.. list-table:: SRAM clock advance over the bank registers
   :header-rows: 1

   * - Corner
     - ``bdu``, run 010
     - ``bdu_narrow``, run 010
     - ``bdu``, run 012
     - ``bdu_narrow``, run 012
   * - slow
     - 1.81 ns
     - 1.70 ns
     - 1.78 ns
     - 1.56 ns
   * - fast
     - 0.77 ns
     - 0.72 ns
     - 0.68 ns
     - 0.64 ns

Run 012's figures are placement estimates after the clock tree stage, with a buffer at each SRAM
clock pin. In run 017 the register tree is about 0.6 ns earlier, so the advance at the tree stage
fell to 1.17 ns (slow) and 0.42 ns (fast) in ``bdu`` and 0.98 and 0.37 ns in ``bdu_narrow``; hold
repair covers the rest at the SRAM inputs. Run 017's narrow revision missed hold by 1.7 ps at one
SRAM input; from run 020 the ECO repairs hold to 15 ps there.

The SRAMs' address, write data and read data are registered beside their pins inside the block,
so no port path meets an SRAM and the top has nothing to balance against this branch.

What the top balances
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of each clock at the block's registers (below). The top
therefore balances its own interface registers to that mean, not to the block's ``clk`` pin. The
timing models include the block's clock tree in their arcs at each corner. In run 024 the mean at
the slow corner was 2.283 ns in ``bdu`` and 2.242 ns in ``bdu_narrow`` (``make insertion-check``).

Sign-off holds the registers on port paths to 0.5 ns of the mean at every corner. Run 010 measured
0.611 ns in ``bdu``, on a register of the sequencer in channel B, and run 012 0.618 ns in
``bdu_narrow``, on the report unit's ``rpt_data`` registers. In runs 017, 020, 022 and 024 the
clock checks pass in both revisions; in run 024 the skew is 0.354 ns in ``bdu`` and 0.323 ns in
``bdu_narrow`` (0.262 and 0.497 ns in run 022).

``ring_clk`` has a tree of its own in the ring's registers. Its insertion delay has no limit and
has not been measured in a recorded run. The top balances its ring registers to the mean arrival
of ``ring_clk`` in the same way.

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
``scan_out[7]``, so no chain mixes the clocks. In run 009 the ``clk`` chains held about 1,831
registers each and the ring chain 264. The chains exist only in the layout. The RTL ties
``scan_out`` low, and the netlist of the views holds the chains.

Either ``scan_en`` or ``test_mode`` opens every clock gate. ``test_mode`` also bypasses both reset
synchronizers, so in ``shift`` the reset pins reach the registers directly and must be held high.
The SRAM clocks are not gated. Capture cycles (``test_mode`` high, ``scan_en`` low) are not a mode
of the constraints and are not timed.

The SRAM self-test runs in ``func`` and is started by ``mbist_start`` (interface note, section SRAM
self-test).

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, and each resets its own domain alone. Each is asserted
asynchronously and released through a two-flop synchronizer in its own domain, so the top may
assert and release them at any time relative to the clocks. The constraints bound the path from
each reset pin to its registers to 11.111 ns, without clock latency, and check no hold or removal
against the pins.

While a reset is low, the logic behind it takes no transfer at the ports.

.. list-table::
   :header-rows: 1

   * - Reset low
     - Outputs
     - Inputs ignored
   * - ``rst_n``
     - ``rpt_valid``, ``mbist_done`` and ``mbist_fail`` low
     - beats on ``smp_valid``, ``epoch``, ``mbist_start``
   * - ``ring_rst_n``
     - ``cfg_out`` zero
     - ``cfg_shift``, ``cfg_update``, ``cfg_capture``

The first ``clk`` cycle after a reset is the second rising edge of ``clk`` after ``rst_n`` rises.
After a ``clk`` reset the configuration of the ``clk`` domain returns to its reset values, so
software repeats ``cfg_update``. The interface note (section Clocks and resets) states the rest.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - Use by the top over the block
   * - Metal1
     - cell wiring and supply rails
     - none
   * - Metal2 to Metal5
     - signals and clocks, Metal5 straps over the macros, pins on Metal3 and Metal4
     - none, pins joined at the die edge
   * - TopMetal1
     - supply straps, which are the supply pins
     - vias from the top's straps
   * - TopMetal2
     - unused
     - the top's supply straps and signals

The abstract is written with every layer that holds a shape obstructed over the whole outline, so
the top can route over the block only on TopMetal2.

Hand-off views
--------------

``make handoff`` writes the views of both revisions into build/handoff/REVISION/ and checks them.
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
with. On the routed ``bdu`` of run 012 the flow's extraction has 1.9% more capacitance in all than
sign-off's, 6% more on the median net, and 0.5% less resistance.
The kit also has min, nom and max rules for the extractor (ihp-sg13g2.*.magic.rules), which move
capacitance by about 15% and resistance by about 17%. Neither sign-off nor the flow uses them, so a
top that wants resistance corners must extract the block again.

The models cover ``func`` only, and scan shift stays with the block's sign-off. The top should
note the following:

- The models are made without the port drivers, and the top times the ports with its own cells.
- The setup and hold checks at the inputs hold the block's 5% derates. The delay arcs, which are
  the clock-to-output and the clock tree paths, hold none, and the top's cell derate applies to
  them as to its own cells. A top that also derates check arcs counts the block's derate twice.
- Each output's capacitance in a model is the block's own net on that pin (3.5 fF on
  ``rpt_data[3]`` and 14.1 fF on ``rpt_data[26]`` in ``bdu``). The delay tables count it into the
  load, as OpenSTA does when it adds the pin's capacitance to the top's load.
- The constraints bound ``rst_n`` and ``ring_rst_n`` by 11.111 ns without clock latency, which a
  Liberty arc cannot express. The models give a recovery arc against the clock pin instead.
- The clock-to-output arcs contain the block's tree, and the clock tree paths give its earliest
  and latest arrival. With ideal clocks OpenSTA takes the latest clock tree path off every
  clock-to-output (``rpt_data[26]`` at slow: 0.594 ns in place of 4.086 ns), so the top is timed
  with propagated clocks.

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

``make signoff`` built the views from the final layouts of run 024, and every check passed, on
250 arcs at each corner of each revision. The clock tree path is the latest arrival at a register or
SRAM clock pin without derate; with the 5% late derate it is the insertion delay of the section Main
clock. The clock-to-output column gives the report output whose arc differed most from the routed
database.

.. list-table:: Model figures and the largest difference from the routed database, run 024 (ns)
   :header-rows: 1

   * - Revision
     - Corner
     - ``clk`` latest clock tree path
     - ``rpt_data`` clock-to-output, late
     - Largest difference
   * - ``bdu``
     - slow
     - 2.618
     - 4.402 (``rpt_data[14]``)
     - -0.002
   * - ``bdu``
     - typ
     - 1.691
     - 2.001 (``rpt_data[13]``)
     - +0.002
   * - ``bdu``
     - fast
     - 1.155
     - 1.448 (``rpt_data[22]``)
     - +0.002
   * - ``bdu_narrow``
     - slow
     - 2.539
     - 4.932 (``rpt_data[60]``)
     - +0.005
   * - ``bdu_narrow``
     - typ
     - 1.634
     - 3.042 (``rpt_data[60]``)
     - +0.003
   * - ``bdu_narrow``
     - fast
     - 1.163
     - 1.356 (``rpt_data[38]``)
     - -0.001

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
``make compare-placed-pins`` on the placed layouts (6_detail.def), in ``make ci``. On run 012 it
passes on the abstracts and on both the placed and the routed DEFs, with 36 west, 66 east, 21 north
and 21 south pins of 146 and a cut of 90.41 um. A narrow abstract with ``smp_data[5]`` one track
(0.42 um) north, or a placed DEF with ``rpt_data[17]`` one track north, fails.

Status
------

In run 024 both revisions pass sign-off (SIGNOFF PASS, runs/024_trees_by_band.rst), with the
insertion delay at 2.830 and 2.768 ns, and the project's checks of these notes pass: the Liberty
check, the abstract comparison, scan shift through every chain and the insertion delay. Hold at the
fast corner inside the block is 33 ps in ``bdu`` and 85 ps in ``bdu_narrow``. The top must leave
the block's hold as the models give it, with no margin taken from inside the block. Release 1.1
(tag v1.1, run 023) carries the layouts of run 022, with 10 and 11 ps of hold at the fast corner
and a narrow port-register skew of 0.497 ns against 0.5 ns.
