Run 016: added cells joining the fence of their loads
=====================================================

Run 015's hold buffers for bank 2's SRAM inputs stood across strip M from their pins, because
channel B's fence takes only its units' cells and its three free rows were full. The flow of commit
9853fe5 let every cell outside the fences whose loads all lie in one fence join that fence, after
the trees, after the tree stage's repairs, after the repair on global routes and in the ECO's
spread pass. It ran with ``make gds`` at eight threads from the placement of run 014.

.. list-table::
   :header-rows: 1

   * - Figure
     - bdu
     - bdu_narrow
   * - Cells joining a fence at the tree stage (after the trees, after the repairs)
     - 1,882 and 931
     - 1,788 and 836
   * - Latest register, tree stage estimate (ns)
     - 2.431
     - 2.450
   * - Setup at the tree stage (ns)
     - 0.764
     - 0.916
   * - First global route, adjusted
     - 15,610
     - 19,063
   * - After repair on global routes, adjusted / full tracks
     - 15,259 / 666
     - 17,976 / 2,951
   * - Detailed route
     - 69 violations at the last pass read, then stopped with the run
     - 1,934 violations and 370 antenna violations after 30 minutes: failed

The fences took the cells, but they became the crowded places: overflow at full capacity rose in
both outlines (run 015: 526 and 1,705), nearly all of it on gcell edges of no capacity over the
SRAMs of strip M's east column in the narrow outline (x 2,700 to 3,300 um), where the narrow outline
has no room east of the macros and nets between channel A and channel B must otherwise go round
through the gutter.

A second try at the tree stage built the reset and test-enable trees fence by fence, joining only
the fences' roots, so that fewer of the trees' nets cross a strip. Its global route (narrow outline,
without the repair on global routes) gave 24,844 adjusted and 4,388 at full capacity, against
10,920 and 411 for run 013's trees.

Both were dropped. The flow of commit a6bc3db returns to run 015's trees and repairs, and only a
cell that drives SRAM pins alone joins the fence of its driver (run 017).
