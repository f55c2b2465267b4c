Run 003: scan chains across strip M
===================================

After stitching, the count of signals through the gutter beside strip M jumped from 251 at global
placement to 2,701 (both by the first measure of run 002). Two faults of the stitching script
caused it.

- The serpentine sorted the registers by x and only then by band, so each chain ran the die's
  width back and forth across every band, strip M included.
- A register whose output fed one data pin was chained into that register wherever it stood, so a
  link register in channel A pulled its partner in channel B into its place in the chain.

We sorted by band first and chain such pairs only under the same parent instance, which still
keeps every synchronizer's two stages together. By the measure of run 004 the count is now 160
after global placement and 167 after stitching.

.. code-block:: text

   total 251                  4_global, before the fix
   total 2701                 5_stitch, before the fix
   total 160 with SCD 0       4_global, after the fix
   total 167 with SCD 106     5_stitch, after the fix
