R22: the hold delay cells of release 1.0, counted and traced to their cause
===========================================================================

Release 1.0 carries 5,837 hold delay cells at the top and 1,510 in each partition. This run
counted every cell of the signed-off layouts by class, summed the power of R20's workload by group,
and then read the hold paths at each stage of the flow and at sign-off to find what the cells are
for. Nothing in the layout changed.

The layouts are those of R20 (``c1389ac``, identical to release 1.0 at ``0e19cdf``), read from
R20's build folder. The tables come from ``make cell-classes CELLS_SIGNOFF=full`` at ``fc21bb7``, with ``build``
linked to R20's build folder (``scripts/cells.mk``, ``scripts/cell_classes.tcl`` and
``scripts/cell_classes.py``), which read
the router's database of every stage and sign-off's power report of R20
(``power/instances.tsv``). The paths come from timing sessions of our own at FF: openroad with the
FF views, R20's sign-off database and its FF parasitics, and the project SDC in mode func. The
stage figures come from the clock tree and global routing stages run again in a scratch folder
from R20's placed database, with reports added before each hold repair. Those sessions and
reports are not part of the repository.

Cells by class
--------------

Hold delay cells are counted by the stage that added them. All figures are from the final layout
(the bank after fill, the top after its routed ECO).

.. list-table::
   :header-rows: 1

   * - class
     - bank cells
     - bank area (um2)
     - top cells
     - top area (um2)
   * - synthesized logic
     - 24,243
     - 3,373.8
     - 30,193
     - 5,556.0
   * - clock gates
     - 9
     - 2.4
     - 112
     - 29.4
   * - tie cells
     - 8
     - 0.3
     - 25
     - 1.1
   * - port buffers
     - 542
     - 41.9
     - 1,891
     - 139.7
   * - repair buffers and inverters (and the scan enable buffer at the top)
     - 2,932
     - 219.7
     - 5,990
     - 517.9
   * - repair remapped gates
     - 2,066
     - 243.5
     - 2,726
     - 293.3
   * - hold delay cells, repair after placement
     - 2
     - 0.1
     - 27
     - 2.4
   * - hold delay cells, clock tree stage
     - 858
     - 64.8
     - 4,840
     - 383.2
   * - hold delay cells, global routing
     - 650
     - 48.0
     - 831
     - 64.0
   * - hold delay cells, routed ECO
     - none
     - none
     - 139
     - 8.1
   * - clock tree
     - 207
     - 41.8
     - 612
     - 138.6
   * - standard cells without taps, fill and decaps
     - 31,517
     - 4,036.3
     - 47,386
     - 7,133.7
   * - taps, fill and decaps
     - 27,372
     - 2,326.9
     - 133,093
     - 29,388.1

The top's netlist holds 5,698 cells named by the repair and 139 from the routed ECO, 5,837 in all,
as R14 gave. 924 of them are BUFx2 and BUFx4 cells, the rest HB1 to HB4 delay cells. They take
458 um2, 6.4% of the top's standard-cell area without taps, fill and decaps.

Power on the workload at TT
---------------------------

Sign-off's figures of R20 (34.52 mW bank, 171.45 mW slice) are the instance report plus the macro
power that the limits state (3 mW a 256x64, 4 mW a 64x256) and, at the top, the four partitions'
own figures. The instance report alone, in mW:

.. list-table::
   :header-rows: 1

   * - group
     - bank internal / switching / leakage
     - bank total
     - top internal / switching / leakage
     - top total
   * - SRAMs (Liberty)
     - 10.786 / 0.046 / 0.516
     - 11.347
     - 10.761 / 0.002 / 0.516
     - 11.279
   * - clock network (tree and clock gates)
     - 0.553 / 0.876 / 0.001
     - 1.429
     - 0.844 / 1.360 / 0.004
     - 2.208
   * - logic (registers and the rest)
     - 5.380 / 4.290 / 0.075
     - 9.745
     - 3.927 / 1.906 / 0.050
     - 5.883
   * - all instances
     - 16.718 / 5.212 / 0.591
     - 22.521
     - 15.532 / 3.268 / 0.569
     - 19.369
   * - of which hold delay cells
     - 0.133 / 0.163 / 0.001
     - 0.297
     - 0.152 / 0.080 / 0.003
     - 0.234

The clock network sums equal sign-off's ``clock_power_mw`` and logic equals its sequential plus
combinational power. The hold delay cells cost little power on this workload, because the ports
behind them switch at the workload's rate, but 6.4% of the top's cell area.

Where the cells are
-------------------

``scripts/hold_cell_paths.py`` walks each chain of hold cells back to what drives it and forward
to what it feeds. On the top of R20:

.. list-table::
   :header-rows: 1

   * - path
     - cells
   * - input ports to registers, directly or through one or two gates (blend ports, L2 read data)
     - 2,977
   * - input ports to other logic
     - 381
   * - shift paths, one register's output to the next register's scan input
     - 1,759
   * - logic to SRAM data pins (eviction buffer)
     - 480
   * - other logic to registers or logic
     - 240

So the cells serve three causes: input ports (3,358), scan shift paths (1,759) and the SRAM
inputs (480).

The input ports
---------------

The reference of an input's budget is the register nearest the mean clock arrival (the
specification's port budgets, counted by ``at_mean_arrival``). The hold check of an input starts
at that register's early arrival and ends at the capturing register's late arrival, and the two
clock paths get no reconvergence credit. One path at FF in sign-off's view, port ``blend0_color[5]``
to ``g_port[0].u_skid.head_data[19]``::

    reference quad_word[113]/CLK (early)      208.8
    port buffer input155, AO32 _48972_         25.4
    hold22150 (HB4xp67)                        35.0
    data arrival                              269.4
    capture head_data[19]/CLK (late)          239.2
    uncertainty, reconvergence, hold time      8.0, 0.0, 3.2
    slack                                      18.9

The capturing register is at the mean (its midpoint 2 ps after it), yet the check needs 41.7 ps of
data delay: 30.4 ps between the reference's early and the capture's late arrival, which is mostly
the 5% derates on two 225 ps clock paths, plus 8 ps uncertainty and 3.2 ps hold time. The port
buffer and the skid's multiplexer give 25 ps.

Are the cells still needed in sign-off's view? For each of the 1,923 register endpoints behind an
input port, the slack without the hold cells (slack less the delay of their stages) is short by
29.1 ps at the median and 39.1 ps at worst, and 1,828 of them are short. A session that removed
the hold cells behind five sample ports and timed again gave the slacks in the table below.
So nearly every input needs one cell's worth of delay in sign-off's view too. What it does not
need is the second cell: with the cells, these endpoints end 23.8 ps above zero at the median,
where the flow aims at 10.

.. list-table:: Slack at FF with and without the hold cells between the port and the register
   :header-rows: 1

   * - port
     - endpoint
     - with (ps)
     - without (ps)
   * - ``blend0_color[5]``
     - ``g_port[0].u_skid.second_data[19]``
     - +25.3
     - -29.9
   * - ``blend2_color[77]``
     - ``g_port[2].u_skid.second_data[91]``
     - +18.8
     - -34.5
   * - ``blend3_coverage[3]``
     - ``g_port[3].u_skid.second_data[145]``
     - +20.2
     - -33.1
   * - ``l2d_data[7]``
     - ``u_evict_fill.u_fill.beat_data[7]``
     - +25.0
     - -29.0
   * - ``l2d_data[300]``
     - ``u_evict_fill.u_fill.beat_data[300]``
     - +23.8
     - -28.7

The session removed the 11 hold cells that lie between these ports and their registers
(``remove_buffers``, the parasitics of the joined nets left unannotated) and timed again. The
same ports' ``head_data`` endpoints, whose cells sit behind the skid's multiplexer, were not
changed.

The reference and the arrivals at each stage
--------------------------------------------

R14 read the clock tree stage's repair as port registers clocked up to 70 ps after the mean. The
paths do not bear that out. Run again with reports before the hold repair, the clock tree stage
timed the same 1,923 endpoints with the capturing registers 16.1 ps later and the reference 12.7 ps
later than sign-off (medians), so their slack without cells was only 4.9 ps worse than
sign-off's (range -11.6 to +19.3 ps), with the port registers within 11 ps of the mean. The
repair's own figure of -65 ps at its first iteration includes its 10 ps margin and the slightly
worse wires that it assumes; ``report_checks`` gave -44.4 ps for the same end.

The reference register is picked once, at the clock tree stage, from the tree's estimate
(``g_port[1].u_skid.head_data[122]``), and ``write_sdc`` fixes it into ``4_cts.sdc``, which global
routing and the final report read. The routed ECO reads the constraints again and picks
``u_fill.beat_data[110]``; sign-off picks ``u_evict_fill.g_bank[3].u_assembly.g_quad[2].quad_word[113]``.
With the constraints read again at global routing, that stage's slack without cells comes within
-5.4 to +3.2 ps of sign-off's (5th and 95th percentiles; median -1.0 ps, range -12.9 to +10.6).

So the repair at the clock tree stage pads every input by its estimate, 5 ps too pessimistic on
the median, with a 10 ps margin on top, and global routing then pads what the clock tree stage
missed. Most endpoints get two cells where one would do.

Scan shift paths
----------------

The chains are stitched by location, so 5,015 of the top's 9,361 chain hops join two registers
behind different clock gates. Such a hop sees the skew between two gated branches. At global
routing 1,207 scan inputs were below the 10 ps margin, with slacks from -6 to 10 ps (median
7 ps), and 1,189 of them were hops between gates. Each got one cell.

The partition
-------------

The same trace on the bank's netlist gives 1,510 cells: 378 on shift paths, 689 behind the
partition's inputs (``fill_data``, ``req_color``, ``req_const``, ``req_blend`` and the rest), 219
at SRAM data pins and 224 on other logic. Its chains cross between clock gates
only 38 times, so its shift-path cells come from hops between branches of one gate's tree, not
between gates.

Not checked
-----------

The slack without cells is an estimate from each path's own delays, except for the five sample
ports. The SRAM-pin and other-logic cells at the top (721) were not traced further. The power
figures are those of R20's workload and rest on the SRAMs' typical-only views.
