Runs
====

One line for each run that decided something, with its record beside this file. Timing is setup at
the slow corner under the functional constraints, ideal clocks, 5% derates and 0.33 ns of
uncertainty up to run 009, and the flow's own figure after the ECO stage from run 010 on. Hold is
the worst hold slack after the ECO stage, slow / fast. Area is the standard-cell area at the start
of placement; overflow is summed over the congested gcell edges of global routing, adjusted (and
at full capacity from run 011 on); DRC is the router's count at the finish.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Decision
   * - 001
     - both
     - synthesis
     - met by estimate
     - 0
     -
     -
     -
     - 1,067,716 synthesized
     - die from measured area, about 3,618 x 2,415 um
   * - 002
     - both
     - detailed placement
     - 0
     - 0
     -
     -
     -
     - 1,232,273 (trial)
     - every cell named with its instance path
   * - 003
     - both
     - detailed placement
     - 0
     - 0
     -
     -
     -
     - 1,310,423
     - serpentine by band first, synchronizer pairs only under one parent
   * - 004
     - both
     - detailed placement
     - 0
     - 0
     -
     -
     -
     - 1,310,423
     - gutter fences sized to their units, the ring's over its stretch, link ends at the mouths
   * - 005
     - bdu
     - global route
     - -0.293
     - -0.319
     -
     - 31,542
     -
     - about 1,303,000
     - channel B at least 150 um, lower Metal2 and Metal3 adjustments
   * - 005
     - bdu_narrow
     - global route
     - 0
     - 0
     -
     - 32,054
     -
     - about 1,303,000
     -
   * - 006
     - bdu
     - global route
     - 0
     - 0
     -
     - 12,608
     -
     - 1,302,144
     - a fence for each bank interface in front of its pins
   * - 006
     - bdu_narrow
     - global route
     - 0
     - 0
     -
     - 11,599
     -
     - 1,302,144
     -
   * - 007
     - bdu
     - global route
     - 0
     - 0
     -
     - 5,209
     -
     - 1,302,881
     - setup repair before detailed placement
   * - 007
     - bdu_narrow
     - global route
     - 0
     - 0
     -
     - 6,748
     -
     - 1,302,881
     -
   * - 008
     - both
     - global route
     - 0
     - 0
     -
     - 8,643 / 9,326
     -
     - 1,338,799
     - setup repair sizes and buffers only; both placed netlists proved equal to the RTL
   * - 009
     - both
     - global route
     - 0
     - 0
     -
     - 6,205 / 6,842
     -
     - 1,302,707
     - placement density 0.50, setup repair on routes, every link bit counted in the gutter
   * - 010
     - both
     - GDS and whole sign-off
     - 0
     - 0
     - 0.089 / 0.097
     - 11,020 / 10,991
     - 0
     -
     - SIGNOFF FAIL in both: antenna, clocks, mutants, rtl, goals (and electrical in bdu_narrow)
   * - 011
     - both
     - global route (two detailed routes stopped)
     - -
     - -
     -
     - 6,741 / 74 to 42,172 / 14,633 by setting
     -
     - 1,302,438
     - free register tree with buffers at clock gate outputs and SRAM clock pins; diodes only at
       SRAM inputs driven from over 300 um
   * - 012
     - both
     - GDS and whole sign-off
     - 0 (1.141 / 0.607)
     - 0
     - fast 0.036 / 0.096
     - 9,117 / 55 and 9,543 / 139
     - 0
     - 1,302,438
     - RTL frozen at e205bd7; bdu SIGNOFF OPEN (rtl, electrical), bdu_narrow
       SIGNOFF FAIL (clocks; rtl, electrical open)
   * - 013
     - both
     - clock tree (global route alone)
     - 0 (tree stage)
     - 0
     - fast 0.100
     - first route 6,326 to 13,426
     -
     - 1,302,438
     - clock gates copied by regions of 200 um, tree buffers up to 1.4 mm apart (latest register
       3.32 to 2.5 ns on estimates); reset and test-enable trees kept, scan_en's dropped
   * - 014
     - both
     - detailed route; ECO stopped
     - -3.398 (narrow, after ECO)
     - -382
     -
     - 7,009 / 144 and 12,310 / 1,176
     - 0
     - 1,302,438
     - trees held from repair; ECO hold only where it fails; slow clock gates buffered
   * - 015
     - both
     - ECO (bdu); detailed route stopped (narrow)
     - -1.608 (bdu, after ECO)
     - -1.6
     - fast -0.460 (bdu)
     - 10,998 / 526 and 16,578 / 1,705
     - 0 and 410
     - 1,302,438
     - added cells join the fence of their loads
   * - 016
     - both
     - detailed route (narrow failed)
     - 0 (tree stage)
     - 0
     -
     - 15,259 / 666 and 17,976 / 2,951
     - 1,934 (narrow)
     - 1,302,438
     - added cells joining their loads' fence crowded the fences; dropped
   * - 017
     - both
     - GDS; whole sign-off runs
     - 0.032 and 0.591
     - 0
     - 0.264 / 0.058 and 0.287 / 0.005
     - 6,906 / 37 and 12,832 / 803
     - 0
     - 1,302,438
     - cells at SRAM inputs join their driver's fence; narrow missed slew (9 pins) and hold (1.7 ps)
   * - 018
     - both
     - detailed route (narrow failed)
     - -1.738 (bdu, global routes)
     -
     -
     - 9,746 / 146 and 15,809 / 3,474
     - 2,039 (narrow)
     - 1,302,438
     - tree cells locked during repairs; dropped
   * - 019
     - both
     - GDS
     - 0.077 and 0.615
     - 0
     - -0.522 / -0.376 (bdu) and 0.176 / 0.036
     - as run 017
     - 0
     - 1,302,438
     - clock drivers sized to 0.15 ns in the ECO: insertion 3.640 ns, 192 hold misses; dropped
   * - 020
     - both
     - GDS; whole sign-off runs
     - 0.034 and 0.630
     - 0
     - 0.273 / 0.058 and 0.298 / 0.014
     - as run 017
     - 0
     - 1,302,438
     - repeaters on detoured routes, hold to 15 ps in the ECO, S1 powers renamed in the RTL
   * - 021
     - both
     - release bars (``--release``) on run 020's layouts
     - 0.097 and 0.713 (sign-off)
     - 0
     - 0.054 and 0.009 (sign-off, fast)
     - as run 017
     - 0
     - 1,302,438
     - SIGNOFF PASS on both levels; release 1.0
   * - 022
     - both
     - GDS; whole sign-off runs
     - 0.033 and 0.640
     - 0
     - 0.229 / 0.010 and 0.215 / 0.011 (sign-off)
     - as run 017
     - 0
     - 1,302,438
     - late clock paths sized in the ECO, clock cells locked while legalizing: insertion delay
       2.887 / 2.948 ns; SIGNOFF PASS on both levels, every project check passed
   * - 023
     - both
     - release bars (``--release``) and every project check on run 022's layouts, rebuilt
     - 0.096 and 0.731 (sign-off)
     - 0
     - 0.229 / 0.010 and 0.215 / 0.011 (sign-off)
     - 6,906 / 37 and 12,832 / 803
     - 0
     - 1,302,438
     - SIGNOFF PASS on both levels; the views' rule failed on a shared temporary file, mended and
       rebuilt; release 1.1
   * - 024
     - both
     - GDS; whole sign-off runs
     - 0.673 and 0.992
     - 0
     - 0.222 / 0.033 and 0.240 / 0.085 (sign-off)
     - 4,279 / 29 and 6,886 / 64
     - 0
     - 1,302,438
     - reset and test-enable trees by band, repeaters across strip M; SIGNOFF PASS on both levels,
       every project check passed
   * - 025
     - both
     - release bars (``--release``) and the project's checks on run 024's layouts
     - 0.591 and 0.975 (sign-off)
     - 0
     - 0.222 / 0.033 and 0.240 / 0.085 (sign-off)
     - 4,279 / 29 and 6,886 / 64
     - 0
     - 1,302,438
     - SIGNOFF PASS on both levels, mutants 100% / 85%; release 1.2, overflow at full capacity
       pending
   * - 026
     - all four
     - crosstalk check on the released layouts, crosstalk ECO, whole sign-off runs of the four
       levels
     - 0.591 / 0.975 released, 0.572 / 0.974 ECO (sign-off)
     - 0
     - 0.222 / 0.033 and 0.240 / 0.085 released, 0.291 / 0.048 and 0.266 / 0.088 ECO (sign-off)
     - 4,279 / 29 and 6,886 / 64 released, 5,343 / 47 and 7,660 / 86 ECO (fresh global route)
     - 0
     - 1,302,438
     - ECO revisions bdu_si and bdu_narrow_si (peak glitch at most 0.17 of the supply), SIGNOFF PASS
       on all four levels; the released revisions' crosstalk stays pending
   * - 027
     - all four
     - release bars (``--release``) and the project's checks on the layouts of runs 024 and 026
     - 0.591 / 0.975 released, 0.572 / 0.974 ECO (sign-off)
     - 0
     - as run 026
     - as run 026
     - 0
     - 1,302,438
     - SIGNOFF PASS on all four levels, record equal, mutants 100% / 85% on each; release 1.3,
       the ECO revisions delivered
   * - 028
     - all four
     - ``make signoff`` from a clean checkout of 1cafc8a, layouts to GDS and sign-off of all four
       levels with the project's checks; trial of the ECO with clock wires held
     - as run 026
     - 0
     - as run 026
     - as run 026
     - 0
     - 1,302,438
     - SIGNOFF PASS on all four levels, record equal, every project check passed, layouts byte for
       byte those of runs 026 and 027; held clock wires made the insertion delay 41 and 11 ps later
       and were rejected
   * - 029
     - both
     - Layout revision (channel B 198.6 um on the gcell grid, crosstalk rules and a ``scan_en`` tree
       in the flow, an ECO file per block), 12 trials; then ``make signoff`` from a clean checkout of
       4886897
     - +1.396 / +1.343
     - 0
     - 0.273 / 0.089, 0.278 / 0.101
     - 4,104 / 3,594 (0 / 0 at full capacity, and in the finish's fresh route)
     - 0
     - 1,302,438
     - SIGNOFF PASS on ``bdu`` and ``bdu_narrow`` with --record, every project check passed, crosstalk
       within budget as built; the ECO revisions retired; the narrow outline's gutter beside strip S
       at 69.0% at the start of placement, pending
   * - 030
     - both
     - ``make release`` on the layouts of run 029 (release 1.4, tag v1.4)
     - as run 029
     - 0
     - as run 029
     - as run 029
     - 0
     - 1,302,438
     - SIGNOFF PASS on both with the release bars, record 17 of 17, project checks passed with the
       one pending item
   * - 031
     - both
     - The mended RTL of release 1.5, six trials (test-mode reset of the ring's handshakes, a held
       tree buffer in the crosstalk ECO, the outline held, fences and slow stages in the narrow ECO,
       the reset pins' bound); then ``make signoff`` from a clean checkout of f735d42
     - +0.246 / +1.474
     - 0
     - 0.260 / 0.091, 0.250 / 0.100
     - 10,957 / 3,424 (0 / 0 at full capacity, and in the finish's fresh route)
     - 0
     - 1,304,131
     - SIGNOFF PASS on ``bdu`` and ``bdu_narrow`` with --record, pins and outline as release 1.3's;
       the hand-off's port timing stopped on the new reset bound and passed after 95eb2fe; scan
       and four-state checks on the final netlists; the narrow gutter beside strip S at 70.3%,
       pending
   * - 032
     - both
     - ``make release`` on the layouts of run 031 (release 1.5, tag v1.5)
     - as run 031
     - 0
     - as run 031
     - as run 031
     - 0
     - 1,304,131
     - SIGNOFF PASS on both with the release bars, record 17 of 17, every project check passed with
       the one pending item
   * - 033
     - both
     - The mended RTL of release 1.6: seven layout trials (the narrow outline's global route over
       full capacity at channel B's east mouth; fences and channel heights tried; the report unit
       fenced), then ``make signoff`` from a clean checkout of 441e16b, and three ECO trials
     - +1.050 / +1.079
     - 0
     - 0.210 / 0.042, 0.202 / 0.101
     - 2,094 / 3,520 (0 / 0 at full capacity, and in the finish's fresh route)
     - 0
     - 1,313,056
     - Sign-off of ``bdu`` failed on one register clock pin's slew (435 ps) and the crosstalk check
       on one reset net (0.216 of the supply); ``bdu_narrow`` passed every item that ended; ECO
       steps for far clock pins and weak quiet-net drivers (c5f4652)
   * - 034
     - both
     - ``make signoff`` from a clean checkout of c5f4652 (release 1.6's layouts)
     - +1.050 / +1.079
     - 0
     - 0.207 / 0.042, 0.202 / 0.101
     - 2,094 / 3,520 (0 / 0 at full capacity, and in the finish's fresh route)
     - 0
     - 1,313,056
     - SIGNOFF PASS on ``bdu`` and ``bdu_narrow`` with --record, pins and outline as release 1.3's;
       every project check passed; the narrow gutter beside strip S at 72.2%, pending
   * - 035
     - both
     - ``make release`` on the layouts of run 034 (release 1.6, tag v1.6)
     - as run 034
     - 0
     - as run 034
     - as run 034
     - 0
     - 1,313,056
     - SIGNOFF PASS on both with the release bars, record 17 of 17, every project check passed with
       the one pending item
