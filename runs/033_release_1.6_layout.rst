Run 033: release 1.6's layouts from the mended RTL, and one sign-off run from a clean checkout
============================================================================================

Release 1.5's search, tracker and canceller turned a 32-bit sample count into a ring word as
``(count div 8) mod 24,576``, while capture writes consecutive ring words; 2^29 words are 8,192
modulo 24,576, so once the count had wrapped every reader and the canceller's write-back used
words 65,536 samples away from those that capture wrote for the count. Commit 4481380 has each
buffer stream place a run by its first word's distance behind capture. Count testbench runs
``wrapped`` and ``wrapped_cancel`` (commits 24d50eb and c3cbd68) fail on release 1.5's RTL and
pass on the mended RTL; ``wrapped_cancel`` also fails on a copy whose canceller alone keeps the
old mapping. Both revisions were laid out again from one netlist of the mended RTL, in release
1.3's outline and with its pins.

The netlist: 55,762 logic cells, 3,571 buffers, 10 ties, 13,092 registers and 12 macros, 1,074,307
um2 of cells at synthesis (release 1.5: 13,120 registers). The 28 registers fewer are the high 14
bits of the tracker's and the canceller's start count, which only the old ring-word function read.

Trials
------

Trial 1 ran ``make gds`` at THREADS=8 in a clone of commit 4481380 (with the documents of
1ca3ed1 and ca63c57); the others ran in a copy of its build with the change named, at THREADS=6,
to the clock-tree stage (judged by ``scripts/overflow_map.tcl`` and ``scripts/overflow_map.py`` on
its database), to global route, or to GDS. For the comparison, release 1.5's commit (tag v1.5)
was built to the clock-tree stage at THREADS=4 in a clone of its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result and cause
   * - 1
     - none (the flow of release 1.5)
     - ``bdu`` to GDS: global route 4,653 adjusted, 0 over full capacity; ECO stage setup 0.738 ns,
       hold at the fast corner 0.044 ns; finish clean. ``bdu_narrow``: the routing stage stopped,
       since its global route left 64 gcell edges over full capacity (58 of them steps down from
       Metal5 over an SRAM's edge row) and gave up the rules of 56 nets (clock trunks, the reset
       and scan-enable roots among them). The overflow map of its clock-tree database: the cut
       across channel B at x = 1,972.8 um, at the gutter's east mouth, carried 878 wires against 853
       tracks (release 1.5's commit: 766). By the units that the nets join, the cut's nets between
       the decoder and the report unit rose from 26 to 59, the sequencer's own from 60 to 92 and
       those between the ring and the sequencer from 0 to 35; the report unit's median cell stood
       at x = 1,933 um (1,763). The acquisition stood east in channel A and the canceller west
       (release 1.5's commit: the other way round).
   * - 2
     - Channel B's fence sized to its cells at the placement density from the core's west edge
       (x 4.8 to 1,351 um)
     - The acquisition spread into the freed channel B east of the fence; the cut at the fence's
       edge carried 977 (``bdu``) and 946 wires.
   * - 3
     - The canceller fenced at channel A's east end, sized at the placement density
     - The acquisition stood west, as in release 1.5; the cut at the mouth still carried 941 wires
       in ``bdu_narrow``, and ``bdu`` had 21 edges over full capacity. So the units' sides were not
       the cause.
   * - 4
     - Channel B's fence sized at the placement density and ending at the gutter's east edge, the
       rest of channel B's fenced rows blocked
     - The sequencer and the report unit packed west of the mouth, and the cut at the gutter's west
       mouth (x = 1,562.4 um) carried 891 and 932 wires.
   * - 5
     - Channel B 29 gcells (205.8 um)
     - Global route 0 / 0 edges over full capacity, 6,175 / 4,128 adjusted; but channel A of the
       narrow outline started placement at 65.5% against the floorplan's 65%, and its gutter
       beside strip S at 72.9%.
   * - 6
     - The report unit fenced over the gutter's stretch of channel B, ending at the gutter's east
       edge, sized at the placement density; channel B's fence on both sides (commit 441e16b)
     - Setup at global placement +1.249 / +0.355 ns; global route 0 / 0 edges over full capacity,
       2,094 / 3,520 adjusted; both to GDS, finish clean; ECO stage setup 1.050 / 1.079 ns, hold
       at the fast corner 0.042 / 0.101 ns. Kept.
   * - 7
     - commit 441e16b, clean checkout
     - The run below.

Release 1.5's commit was built at THREADS=4 and the trials at THREADS=6; the kept trial's final
DEFs equal those of the clean run at THREADS=8 below (sha256 6e3b8664d745a6da... and
ed9466584c0efb0c...), so the thread count did not change the result there.

The clean-checkout run
----------------------

A clone of commit 441e16b with ``build/`` a link to an empty folder, and ``make -j2 signoff
THREADS=8`` from 17:20 UTC. Synthesis and both layouts took 17 minutes; the routing stage and the
ECO stage gave the kept trial's figures, and the finish found no router, antenna or wiring fault.
The sign-off command and the project's checks then found two misses on ``bdu``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 754 s
           fail slew/func/typ_1p20V_25C: 435.41 ps (at most 150), u_buffer.g_bank[4].u_bank.address[5]$_DFF_P_/CLK; 1 of 13092 pins over
           fail slew/shift/typ_1p20V_25C: 435.41 ps (at most 150), u_buffer.g_bank[4].u_bank.address[5]$_DFF_P_/CLK; 1 of 13092 pins over
   bdu: slow: reset net net25560 peak glitch 0.216 of the supply over 0.20
   FAIL  bdu  crosstalk

Every other item that had ended passed on both revisions (``bdu``: 24 items, ``bdu_narrow``: 26,
with lvs, gatesim, power, ir, rtl and routing), and so did every other project check: the
floorplan check with its pending item (72.2%), scan shift (8 chains) and four-state checks on both
final netlists, the self-test fault check, the three count runs, the mutant proof, insertion delay
(2.634 and 2.503 ns), overflow (0 at full capacity before detailed routing and in the finish's
fresh route), equivalence of the final netlists and the hand-off with its pin comparisons. The
sign-off command was stopped during DRC, once the misses were known.

Causes, read on the routed database:

- The clock pin: the tree builder put the bank-interface register of bank 4 in channel A on the
  leaf ``clkbuf_leaf_481_clk`` in channel B, beside a register of the sequencer, with 2,105 um of
  wire across strip M. The leaf was an ``sg13g2_buf_16``, the largest clock size, which the ECO's
  spread pass does not size, and the flow's own count of limit misses does not hold clock pins to
  sign-off's 150 ps.
- The crosstalk: ``net25560`` is a 19 um reset net between two repair buffers, driven by an
  ``sg13g2_buf_2``. The routed database's check did not list it among the nets near the budget;
  the ECO's later routing put switching wires beside it (0.0042 of its 0.0057 pF coupled).

ECO trials
----------

Each ran the ECO stage onward on a copy of this run's build at THREADS=8.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 8
     - Far clock pins moved to the nearest leaf of the same source; weak drivers of the nets forward
       of the synchronized resets and of the test controls mended at the end
     - Discarded: the move took every clock load over the aim, trunk buffers' inputs among them,
       and put the inputs of four trunk buffers (``clkbuf_3_0_0_clk`` and its siblings) onto the
       nets that, by the tree builder's naming, they drive themselves. The move is now limited to register
       clock pins, and the targets to leaves (clock nets that drive no buffer).
   * - 9
     - As 8, with those limits
     - One pin moved (to ``clknet_leaf_297_clk``, 51 um from its driver); 21 weak-driven quiet nets
       mended, but ``net25560`` was not among them and still peaked at 0.215: the ring's own reset
       synchronizer and its repair buffers lie outside the trace forward of the two synchronizers.
   * - 10
     - Reset nets traced back from every register's reset pin (commit c5f4652)
     - 32 nets mended in each revision (14 drivers sized up; 44 and 42 nets routed again, with
       the sized drivers' input nets); ECO setup / hold
       at the fast corner 1.050 / 0.042 and 1.079 / 0.101 ns; finish clean; ``make
       crosstalk-check`` passed (worst reset glitch 0.139 and 0.086, test 0.134 and 0.135 of the
       supply). Kept; run 034 is the sign-off run.
