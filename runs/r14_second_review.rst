R14: the second review's cases, and the top rebuilt with a clock trunk
=====================================================================

A second review of the plan brought six cases (SR-1 to SR-6 in the design review). Each got a
directed test, run on the design as it stood. Three failed and were fixed in the top's RTL
(``d110bf5``): Flush and Clear now drain every accepted quad before they act (SR-1), fills of
CLEAR tiles use the color of the last Clear that ran (SR-3), and ``l2w_mode`` carries the mode of
every plane (SR-6). The other three passed unchanged (SR-2, SR-4, SR-5). The partition's RTL did
not change. The benches were extended in ``9079fac``.

Each new check was also run on a copy of the RTL without its fix, or with one line broken:

.. list-table::
   :header-rows: 1

   * - case
     - check
     - result on the copy
   * - SR-1
     - L2 at FLUSH_BUSY low, and every tile after a Clear, in traffic and behind a slow fill
     - old drain: ``L2 08090a0b, model 5232f45c`` and ``a flush after the Clear wrote back 3
       tiles, 0 touched since``
   * - SR-2
     - reduced read after an expanded or partial quad, both halves, latency and data
     - without the one-cycle wait: ``tiles after flush differ from the model``
   * - SR-3
     - fill color after CLEAR_COLOR writes outside and during a Clear
     - fill from the register: ``L2 55667788, model 11223344``
   * - SR-4
     - short core reset under an APB write: PSLVERR and the reset value, or OKAY and the
       written value
     - acknowledge error reset to 0: ``BLEND_STATE4 03c00000 after a write of 00333300 that
       ended with PSLVERR 0``
   * - SR-5
     - no write waiting for its credit at the first STATUS read with FLUSH_BUSY low
     - Flush ended at the banks: ``FLUSH_BUSY read low with 4 writes still waiting for their
       credits``
   * - SR-6
     - mode of every write-back in the L2 model and the image check
     - mode tied to REDUCED: ``plane 1 of tile at 03042100 written in a write-back that is not
       EXPANDED``

With the fixes both benches pass every run: the slice's 11 runs in 6.5 s of simulation, the
bank's 12 in 4.2 s. The slice's coverage is 100% of lines (1,131) and of branches (409), and its
benches catch 29 of 30 mutants and 18 of 20 in control logic. Three survive: ``second_valid``
of a port skid stuck at 1, a condition of the eviction assembly stuck at 1, and a decrement term
of the ordering table stuck at 0. No test was written for them in this run.

Plane order
-----------

Timing SR-2 edge by edge showed that the RTL starts an expanded or partial quad on half 1 when W
holds no fixed-half write, so an expanded quad 0 writes planes 1, 0, 3, 2. The specification said
plane 0 first, and partial quads in the order 0 to 3. Both rules keep an expanded quad from ever
waiting, and the bank is signed off, so the specification, the pipeline model and the two case
files were brought to the RTL. The pipeline model passes with the RTL's rule (10,074 states, no
error), and its selftest variants still end in their errors. The bench now expects the collision
on the half that the RTL writes, and ``reduced_read_meets_plane_write`` meets plane 3 at a+7
instead of plane 1 at a+6.

The top rebuilt
---------------

The top was rebuilt from synthesis with the new RTL: 32,363 cells, 9,386 of them registers
(32,078 and 9,255 before). Three changes to the flow came with it, each judged at the stage
where it acts.

* Hold repair after global routing padded ends that already met ``HOLD_SLACK_MARGIN``: on the
  first rebuild it added 3,958 delay cells for 368 ends whose worst slack was -10.2 ps, and went
  on for 18 more passes after every end was past the margin. The cells cost setup on shared
  paths, and the layout finished at -14.2 ps. A top-only hook now stops at the margin: 501 cells,
  and +8.1 ps at finish on the same placement (``7ec9bc3``).
* The partition clock pins now have a trunk of their own (``011385c``). They are held off the
  tree builder's tree, which before had reached ``u_bank0`` by way of a buffer at 203 um and
  back down to 71 um. The trunk climbs the west side of the partition column in three buffers
  to a split at 223 um and gives each partition a branch of two buffers.
* The routed ECO repairs setup before it pads hold. On the layout before the scan fix below,
  three ends of the order table were short by up to 7.8 ps after detailed routing, and eight
  resized cells (six of them to another threshold voltage) brought them to +6.1 ps.

The first sign-off run of this layout failed crossings, because the pclk scan chain ended on the
first stage of the presetn synchronizer (the stitch only swapped the last two flops, and both
were first stages). The stitch now moves the nearest flop that is no first stage to the end
(``0516671``), and the top was placed and routed again. The partition's placement came out bit for
bit the same. The figures of that final layout, from the flow's own reports:

.. list-table::
   :header-rows: 1

   * - figure
     - R11 layout
     - R14 layout
   * - hold cells at clock tree, global routing, ECO
     - 147, 3,566, 7
     - 4,840, 821, 139
   * - setup at finish, flow's SS view
     - +12.5 ps after ECO
     - +19.1 ps, no setup ECO needed
   * - partition clock pins, SS
     - 234 to 244 ps (tree builder)
     - 209.0 to 224.9 ps (trunk), aim 192.4 ps

The hook cut the cells added after global routing, but the top as a whole holds more hold cells
than R11's (5,698 named by the repair and 139 by the ECO in the final netlist). The clock tree
stage now finds 3,334 ends short, nearly all register inputs behind the blend and L2 data ports,
by up to 70 ps: on the new netlist the tree builder clocks the port registers behind their clock
gates up to 70 ps after the mean arrival that the port budgets count from, and the budgets'
minimum input delay of 0 leaves the data path to cover it. The first rebuild, before the trunk,
showed the same (3,306 ends), so the trunk is not the cause. R11 and the README gave about 8,850
hold cells for the R11 layout, which its logs do not bear out: they give 3,720. The count of
delay cells at the ports stays open.
