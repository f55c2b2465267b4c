Run 005: channel B overflowed at global route
=============================================

The first global route of both outlines overflowed in channel B, whose height followed the
planned cell areas alone (89 um).

.. code-block:: text

   global route overflow 31542 on 9983 gcell edges    (bdu)
   global route overflow 32054 on 12377 gcell edges   (bdu_narrow)

The router judged 3% of the die over capacity, worst near (1,958, 1,786) um. Summed by position
from the congestion report, the overflow lay between y = 1,600 and 1,800 um, channel B and the top
of strip M, around the gutter. Channel B carries strip N's pins, the east pins and the north end of the link, which no
cell-area share accounts for. We gave channel B at least 150 um and reduced the routing
adjustments on Metal2 and Metal3 from 0.65 and 0.5 to 0.4 and 0.3. Routability-driven placement
alone changed little.

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow bdu
     - Overflow narrow
     - Setup WNS on routes, narrow
   * - Channel B 89 um
     - 31,542
     - 32,054
     - 0 (worst slack 0.214 ns)
   * - Channel B 150 um
     - 18,436
     - 25,564
     - -3.595 ns
   * - With routability-driven placement
     - 19,258
     - 29,701
     - -1.393 ns
   * - With adjustments 0.4 and 0.3
     - 8,622
     - 14,465
     - -2.446 ns

A channel B of 190 um cut the overflow to 8,591 and 7,145 but started channel A at 65.5% and the
gutter beside strip S at 68.4% in the narrow outline, so we kept 150 um. The narrow outline's miss
on routes came from the self-test's ``clear`` and the reset synchronizer's output, which fan out
from the gutter beside strip S to every unit.
