Run 002: fences that held only the registers
============================================

The first placement of the complete RTL fenced the BCH decoder and the link into the gutter beside
strip M, the self-test beside strip S and the ring beside strip N. The flat netlist named each
register with its instance path, but the logic gates only with a number (``_043528_``), so the
fences took the registers and left their logic free. The gates then spread over both channels.

.. code-block:: text

   FAIL  bdu  signals through the gutter beside strip M: 2491, budget 150

(That count used a first measure, nets with pins beyond both ends of the strip.) This trial ran
while the canceller's RTL was still missing, with a placeholder for it outside the repository.

Synthesis now keeps every module only for naming (``set_keep_hierarchy -all -across``, which still
optimises across the borders) and writes the flat netlist with each cell prefixed by its instance
path. The cell count moved by 1% (51,571 to 52,084) and the area by 0.4%, and the fences then
held whole units.
