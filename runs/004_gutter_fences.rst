Run 004: how much of the gutter to fence
========================================

The placer closes a region that holds cells to every other cell. With the gutter at 370 um, fences
over the whole gutter beside each strip reserved about 700,000 um2 for 113,000 um2 of cells, and the
narrow outline's channel A started at 67.3%, over the 65% limit.

We sized each gutter fence to its units at 60% and centred it. Channel A's overflow then took the
free part of the gutter, including the stretch beside strip N, where 40% of the acquisition's cells
landed, beyond channel B from the rest of channel A. The ring's fence now fills its stretch.

.. list-table::
   :header-rows: 1

   * - Gutter fences
     - Channel A, narrow
   * - Whole gutter beside every strip
     - 67.3%
   * - Sized to the units and centred
     - 48.7%
   * - Sized, with the ring's fence over its whole stretch
     - 53.1%

The measure of signals through the gutter changed in this run. A cut at mid-height counted the
local wiring of overflow cells too (231 beside strip S), and nets with pins beyond both ends of the
strip missed the link when its registers sat inside the gutter. We now count nets whose pins span
at least nine tenths of the strip's height and join more than one unit, and we fence the link's two
ends across the gutter at its mouths, so that each link bit runs the gutter's length once and is
counted.

With the scan fix of run 003 we tried three ways with the rest of the gutter beside strip M.

.. list-table::
   :header-rows: 1

   * - Rest of the gutter beside strip M
     - Signals beside strip M, bdu / narrow
   * - Open to channel A's overflow
     - 173 / 202
   * - Taken by a BCH fence over the whole stretch
     - 365 / 475
   * - Closed by placement blockages
     - 528 / 487

Closing it kept channel A cells that talk to the ring and to channel B from sitting part of the way
there, and their nets then crossed the whole strip. We left it open, with the BCH fence sized to the
decoder and centred.
