R23: the top's hold delay cells cut from 5,837 to 4,109
=======================================================

R22 found three causes of the top's hold delay cells: input ports whose check needs about 34 ps
at FF, scan shift hops between clock gates, and SRAM inputs. This run tried a fix for each of the
first two, judged each at the clock tree stage and at global routing from the flow's reports,
routed the three best, and ran the parts of sign-off that do not wait for the timing audit on the
one that was kept. The RTL, the constraints, the uncertainties, the derates and the hold repair's
margin (10 ps at every stage) are unchanged. The partition is unchanged, its DEF byte for byte
R20's (``6f73583764f7``).

Attempts
--------

Each attempt started from R20's placed top, except 3a, which changed the stitching during
placement. The columns give the hold cells that the repair inserted at each stage. The final
netlist also holds those of the repair after placement (27 in R20), less any that a later repair
or the scan reorder took out.

.. list-table::
   :header-rows: 1

   * - attempt
     - clock tree stage
     - global routing
     - routed ECO
     - in the final netlist
     - outcome
   * - R20, release 1.0
     - 4,840
     - 831
     - 139
     - 5,837
     - slice skew 79.0 ps
   * - 1: no hold repair at the clock tree stage; at global routing the constraints read again
       (reference register nearest the mean on the global-route estimate) and the delay cells free
     - 71
     - 4,572
     - not routed
     - not routed
     - kept
   * - 2a: as 1, and the nine clock gates of the input port registers hung on the net above
       their leaf buffers
     - 67
     - 4,687
     - not routed
     - not routed
     - dropped: the port registers came at most 19 ps before the mean at SS, and the shift
       paths out of them took more cells than the inputs saved
   * - 3a: as 1, and the chains stitched by clock gate during placement
     - 57
     - 3,934
     - not routed
     - not routed
     - dropped: the changed placement gave a tree of 441 to 472 ps, against 367 to 389 ps
   * - 3b: as 1, and each chain reordered by clock gate after placement, before the tree
     - 24
     - 3,702
     - 356
     - 4,109
     - kept (``eeab563``)
   * - 3b with the hold repair at the clock tree stage as in R20
     - 4,031
     - 129
     - 25
     - 4,212
     - not kept: 103 cells more than 3b
   * - 4: as 3b, and the nine gates fed from two levels up through one ``BUFx4`` (``b5debae``)
     - 35
     - 3,350
     - 36
     - 3,433
     - dropped: slice skew 111.4 ps, over 100
   * - 4 with a shorter trunk to the partitions (one spine buffer)
     - not counted
     - 3,477
     - not counted
     - not counted
     - dropped: skew 90.4 ps on the flow's extraction, about 98 ps on sign-off's
   * - 4b: as 4, with the buffer sized up until each gate moves 25 ps
     - 28
     - 3,502
     - not routed
     - not routed
     - dropped: the fill registers reached 46 ps before the mean at SS

Attempt 1 moves the hold repair to where the estimates are near sign-off's (R22: -5.4 to +3.2 ps
at global routing). Alone it saved about 1,000 cells by global routing, and on the routed layout
of 3b it ends 103 cells below the same layout with the old repair, because the routed ECO then
pads the 356 ends that routing took below the margin.

Attempt 3b gives the largest saving. The chains keep their flops and ends, so placement and the
tree are R20's::

    [INFO FLW-0928] scan chains reordered by clock gate: 5015 hops between gates before, 603 after;
                    202 shift path buffers removed
    [INFO CTS-0901]  Latency 367.2 - 389.0 ps, skew 21.8 ps, largest slew at a register 39.7 ps

Shift-path cells fall from 1,759 to 82.

Attempt 4 moved the input port registers ahead of the mean, which the clocks check allows up to
50 ps. The stage report::

    clock gate g_port[0].u_skid.u_second_gate.u_icg fed two levels up, 11.8 ps earlier (slow)
    clock gate u_evict_fill.u_fill.u_beat_gate.u_icg fed two levels up, 23.9 ps earlier (slow)
    slow: 1841 input port registers -34.8 to 8.5 ps from the mean clock arrival 370.0 ps
    fast: 1841 input port registers -19.7 to 3.7 ps from the mean clock arrival 229.9 ps

It routed to 3,433 cells and passed setup and hold at sign-off (+17.7 ps SS, +8.1 ps FF), but the
own check of the slice's clock on sign-off's extraction failed::

    earliest 357.1 ps, latest 468.5 ps at u_bank0/u_pipe.b_shared[31]$_DFF_P_/CLK, mean 422.8 ps
    slice_clock: FAIL, skew 111.4 ps is above 100 ps

The fill registers, moved 24 ps, became the earliest of the slice. A trunk with one spine buffer
(``TRUNK_STEP = 110``) reached the partition pins 16 ps sooner (193 to 209 ps) and took the latest
register back into the top, but the top's own spread then set the skew at 90.4 ps on the flow's
extraction, which read 8.3 ps less than sign-off's on attempt 4. That leaves no margin to the
limit, so the port registers stay at the mean.

The partition
-------------

The partition's chains cross between clock gates only 38 times (R22). A trial of the reorder on
the partition (``SCAN_REORDER_BY_GATE = 1`` in its settings) took the crossings to 19 and its hold
cells from 1,510 to 1,481. Its input registers sit behind clock gates of their own, as at the
top, but moving them by the 24 ps of attempt 4 would take the partition's internal skew from
21 ps to about 45 ps, over the 40 ps that the specification allows inside a partition. For 29
cells the partition would need a new sign-off and new views, so it keeps R20's layout and its
1,510 cells.

Routed
------

Attempt 3b after detailed routing missed setup by 4.1 ps at SS (``g_arb[3].u_arb.u_out.head_data[0]``)
and hold by 2.5 ps at FF (``u_bank0/scan_in[3]``) in the flow's extraction. The routed ECO
resized and buffered the five setup ends and put 356 delay cells on the hold ends below the
10 ps margin (367
cells added or resized, 756 nets routed again, 0 router violations) and ended at +5.6 ps setup
(SS) and +9.4 ps hold (FF) in the flow's extraction. A clean clone of ``b5debae`` with a copy of
this build rebuilt attempt 4 byte for byte; ``eeab563`` differs from it only in the files that
attempt 4 added.

Where the cells are, by ``scripts/hold_cell_paths.py`` on the final netlists:

.. list-table::
   :header-rows: 1

   * - path
     - R20
     - R23 (3b)
   * - input ports to registers, directly or through one or two gates
     - 2,977
     - 3,537
   * - input ports to other logic
     - 381
     - 45
   * - shift paths, register to register scan input
     - 1,759
     - 82
   * - logic to SRAM data pins
     - 480
     - 315
   * - other logic
     - 240
     - 130
   * - all
     - 5,837
     - 4,109

The input ports take 224 cells more than in R20. R20's repair at the clock tree stage padded
them with larger delay cells on a pessimistic estimate, whereas here global routing pads them to
the margin and the routed ECO adds 356 ``HB1xp67`` cells, one a round, to the ends that routing
took below it.

Sign-off, in part
-----------------

The kept layout went through ``signoff run signoff/ropc_slice.toml --only
slack,electrical,power,ir,routing,placement,drc,lvs,equiv,macros,grid -j 8`` on the dev build
(output folder ``build/signoff/ropc_slice.r23b``, with the partition's sign-off of R20 beside it).
Ten of the eleven checks ended, each PASS: placement, grid, equiv, electrical, macros, slack,
power, lvs, ir and routing. The slack check gave, in mode func, setup +14.4 ps at SS, hold +4.7 ps
at FF (``scan_in[3]`` into ``u_bank0``) and +25.3 ps at SS; in mode shift, setup +763.1 ps at SS and
+889.4 ps at FF, hold +25.3 ps at SS and +4.7 ps at FF. The drc check had not ended when the machine running it was replaced, and its
report was lost with it, so this run gives no DRC verdict on the kept layout; the release run
(R24) runs every check on it.

Attempt 4's layout went through the same eleven checks, all PASS, with setup +17.7 ps at SS and
hold +8.1 ps at FF.

The project's own check of the slice's clock (``make slice-clock`` with ``SLICE_SIGNOFF`` at that
folder) passed on the kept layout: insertion at most 458.2 ps (R20 463.4), skew 75.1 ps (R20
79.0), the partition pins from 237.6 to 258.8 ps (R20 242.5 to 264.1), and the partitions'
internal skew 21.2 ps. The flat timing check in mode func at FF passed with hold +9.1 ps and
setup +262.5 ps. The other own checks and the checks that wait for the timing audit (clocks, sdc,
constrained, exceptions) were not run to an end on this layout here; the release run runs them.

Before and after
----------------

The table of release 1.0 against the kept layout, with every figure from a whole sign-off run,
is in the record of the release run (R24).

What limits the count
---------------------

Of the 4,109 cells, the input ports keep 3,582 (3,537 to registers, 45 to other logic) and the SRAM data pins 315. The
specification's port budgets set the first: a register at the mean needs about 34 ps at FF where
the port buffer gives 11 ps, so nearly every input register takes one or two cells. Moving those
registers ahead of the mean spares cells but spends the slice's skew, of which 21 ps was left.
The SRAM pins keep theirs because the SRAM view asks for more hold than a register. So the aim of
at most 1,000 hold delay cells is missed after three attempts, and the best figure that keeps
every limit is 4,109.

Not run
-------

The whole sign-off of the top and the release run of ``make signoff`` on a clean clone, which
release 1.1 needs, and the hand-off views. Attempts 1, 2a, 3a and 4b were not routed.
