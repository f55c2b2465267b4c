Run 024: reset and test-enable trees by band, repeaters across strip M
=======================================================================

The flow of commit b6c5e3d changes the tree stage and the routing stage. The reset and test-enable
trees split their loads by band (the rows between strips, the gutter beside each strip), each band
is built up to one buffer, and every tree buffer joins the fence of the load it stands at. Before
the first global route, and again after repair on it, a net with pins on both sides of strip M that
all lie more than 300 um from the gutter gets an ``sg13g2_buf_8`` in the gutter, which drives the
loads across the strip (doc/flow.rst, sections Clock tree and Routing). ``make -j2 signoff
THREADS=8`` at that commit (01:55 to 03:08 UTC) rebuilt both outlines from the tree stage on and
ran both whole sign-off runs with ``--record`` and the project's checks.

Cause
-----

Run 022's full-capacity congestion reports (9_route.full_congestion.rpt, rebuilt unchanged in run
023) were read by gcell and net. In ``bdu_narrow``, 744 of the 803 overflowed gcell edges lay over
strip M, where the SRAMs leave no vertical track, and seven nets that crossed the strip outright
made 527 of them: four tree nets (87 gcells each, about 620 um) and ``net23747``, ``net26661`` and
``net12494``. The pins of the tree nets showed why they crossed: a buffer built for loads in channel B
stood at y 958 um, in channel A. Channel B is fenced but for three free rows along the back of strip
M, so legalizing moved the unfenced tree buffer across the strip. The signal nets that crossed had
all their pins 500 um or more from the gutter, and the global router, which searches near a net's
pin box, routed them over the SRAMs. 133 nets of the narrow outline had pins on both sides of strip
M and a pin box that missed the gutter; the router took those far from it straight across.

Trials
------

Each trial ran the tree and routing stages in a scratch folder on the 6_detail databases that
``make`` builds, at eight threads, and was judged at global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow after repair, adjusted / full, bdu_narrow
     - bdu
     - What was read
   * - Run 022 (the same databases)
     - 12,832 / 803
     - 6,906 / 37
     -
   * - Trees by band alone
     - 17,264 / 1,088
     - not run
     - The band tree's buffers still left channel B when legalized, and other signal nets took
       their place over strip M.
   * - More rounds of the global router (150 in place of 50), on the last
     - 1,156 at full capacity
     - not run
     - No gain: the crossing is not a matter of rounds.
   * - Trees by band, buffers in their loads' fences, repeaters beyond 300 um
     - 6,886 / 64
     - 4,279 / 29
     - Kept. 16 and 11 repeaters, none after repair. Setup on global routes 0.987 and 0.729 ns
       (run 022: -0.888 and 0.853 ns before the ECO repaired them).
   * - The same, with a repeater for every crossing net that misses the gutter
     - 8,000 / 59
     - 5,772 / 35
     - More overflow in both; 26 and 16 repeaters.
   * - Metal5 taken off the global router over the SRAMs, on the kept trial's database
     - 1,186 at full capacity
     - not run
     - Much more: Metal5 over the SRAMs carries many routes.

What remains lies along the strips' edges beside the gutter's mouths on channel B. In the narrow
outline 59 of the 64 are vertical edges of the gcell rows at y 1,623.6 um (the top of strip M) and
1,782 um (the bottom of strip N), most within 150 um of the gutter, and five are horizontal edges
in channel B at 1 over a capacity of 30. Nets that leave the gutter into channel B run on Metal5
over the SRAM's last row and step up into the channel where that row has no vertical track. Its
cure is more horizontal room in channel B at the gutter's mouth, a floorplan change that was not
tried.

Sign-off
--------

**SIGNOFF PASS** on both levels, 29 checks passed, not applicable: frozen, rebuilt, levels,
faults, record (written, not compared). Every project check passed, and the target ended with
exit 0. Report lines::

    bdu:        PASS slack 42 of 42, electrical 19 of 19, clocks 16 of 16, drc 3 of 3 (3,564 s),
                lvs 10 of 10, ir 2 of 2, rtl 7 of 7, mutants 2 of 2, equiv 6 of 6, routing 6 of 6
                SIGNOFF PASS bdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    bdu_narrow: the same checks and counts (drc 3,472 s)
                SIGNOFF PASS bdu_narrow: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of the sign-off runs (report.json) and the project's checks, run 022 in brackets
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Setup slack, func, slow / typical / fast (ns)
     - 0.591 / 2.459 / 3.484 (0.096 / 2.157 / 3.284)
     - 0.975 / 2.695 / 3.648 (0.731 / 2.744 / 3.523)
   * - Hold slack, func, slow / typical / fast (ns)
     - 0.222 / 0.095 / 0.033 (0.229 / 0.108 / 0.010)
     - 0.240 / 0.158 / 0.085 (0.215 / 0.121 / 0.011)
   * - Setup / hold slack, shift, slow / fast (ns)
     - 9.197 / 0.033
     - 9.684 / 0.085
   * - Insertion delay of clk, latest, slow / typical / fast (``make insertion-check``, ns)
     - 2.830 / 1.824 / 1.238 (2.887 / 1.929 / 1.355)
     - 2.768 / 1.774 / 1.255 (2.948 / 1.951 / 1.380)
   * - Register mean arrival of clk, slow (ns)
     - 2.283 (2.290)
     - 2.242 (2.217)
   * - Register clock slew, typical (ps); port skew (ns)
     - 116; 0.354 (121; 0.262)
     - 125; 0.323 (138; 0.497)
   * - Global-route overflow after repair, adjusted / full tracks
     - 4,279 / 29 (6,906 / 37)
     - 6,886 / 64 (12,832 / 803)
   * - Static IR drop
     - 0.53 mV, 0.04% (0.74 mV)
     - 2.06 mV, 0.17% (2.10 mV)
   * - Power on the workload (mW)
     - 41.8 (42.1)
     - 41.5 (41.7)
   * - Cell area (um2)
     - 1,402,350 (1,410,148)
     - 1,398,700 (1,407,394)
   * - Setup / hold fast after the ECO, flow's timer (ns)
     - 0.673 / 0.050
     - 0.992 / 0.089
   * - Mutants caught, all / control
     - 96.7% / 85% (survivors 8, 95, 97, 109)
     - the same

Project checks in the same run: floorplan check passed (gutter beside strip M 233 and 230 signals
against 511, placement unchanged), scan shift through all 8 chains (2,093 cycles), the four-state
reset check on the synthesized and both final netlists, the insertion delay at three corners,
``make eq-final`` EQUIVALENT in both steps on both revisions, the hand-off views with the Liberty
check (250 arcs a corner, largest difference 5 ps) and the abstract comparison (cut 90.410 um, 146
pins).

What the run leaves open or thin:

- Global-route overflow at full capacity, 29 and 64 gcell edges (section Trials); the detailed
  router finished both with no violation.
- The ECO stage's timer warns of crosstalk on ``clk_reset_tree_root_net``, which now joins the
  bands' buffers across the block: a switching neighbour could move it by about three quarters of
  the supply ahead of set and reset pins. Sign-off has no noise check, so this is not judged. Read
  on the final databases after the run, the net is 6,760 um long with five loads in ``bdu`` and
  3,310 um in ``bdu_narrow``. In ``bdu`` one band buffer stands at (3,543, 2,160) um, in the full
  outline's free column east of strip N: the bands count every row level with a strip as one band,
  so that column and the gutter beside strip N share a tree. Splitting those bands by passage
  would shorten the net; not tried.
- Hold at the fast corner is 33 and 85 ps; the narrow revision's port skew went from 0.497 to
  0.323 ns and the full one's from 0.262 to 0.354 ns.
- The four surviving mutants of run 022 survive (doc/verification.rst).
