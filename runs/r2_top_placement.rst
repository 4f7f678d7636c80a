R2: first placement of the top
==============================

The top was synthesized with the partition as a black box timed by its placed view, and placed
with four copies of the partition in the middle column. It decided the number of top scan chains
and the top outline.

Scan chains
-----------

The top holds 9,255 flops, of which 9,167 are on ``clk``. On the 15 core chains of the first port
list each chain needed 612 flops, over the limit of 500, and the floorplan check failed on it. The
top's scan ports were widened to 57 (8 a bank, 24 top core chains, one ``pclk`` chain), which
gives 382 flops a chain. The flops are mostly wide payload registers: the port skids, the
two-entry bank request registers, the eviction assembly, the eviction buffer's side table and
the L2 data registers.

Outline
-------

Four partitions of 95.0 um and three channels of 6.5 um need about 425 um of height, so the top is
216 x 432 um, not the first estimate of 190 x 380 um, and still twice as tall as wide.

Timing
------

WNS at SS was -17.0 ps, on a path from the ``scan_en`` port to ``u_bank3``'s pin, which exists
only because the flow leaves ``scan_en`` free. A separate buffer branch for the partitions'
``scan_en`` pins took it from -100 ps to -17 ps. Every functional path met.

Not checked here: the clock tree, routing, and the top with 57 chains, which is placed again in the
back-end pass.
