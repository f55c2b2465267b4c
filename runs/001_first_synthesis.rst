Run 001: first synthesis of the complete RTL
============================================

We synthesized the complete RTL at its default ``LANES`` with the functional constraints at the
slow corner, every register kept under its RTL name, and the technology LEF read.

.. code-block:: text

   logic 54772
   buffers 3593
   ties 10
   registers 13106
   macros 12
   cell_area 1067716.3369999998

Synthesis estimated the 11.111 ns clock met with 0.01 ns to spare, with 58,387 cells in all.

The standard-cell area is 1.07 mm2 against the architecture's estimate of 0.68 mm2, and there are
13,106 registers. With scan flops and one tie cell for each tied pin the start area is 1.31 mm2,
which at 47% gives a die of about 3,618 x 2,415 um and a gutter of about 370 um in place of the
estimated 95 um. The floorplan follows from these measured areas (doc/flow.rst). The count is
within the planned 64,000 cells.

Later RTL commits moved the figures slightly; run 006 has 57,443 cells and 13,081 registers.
