R24: release run of 1.1 on a clean clone of eeab563, stopped in the top's timing audit
======================================================================================

``make signoff`` ran on a clean clone of commit ``eeab563``, the top of R23 (hold repaired at
global routing against sign-off's reference, scan chains reordered by clock gate), with
``build/`` linked to an empty folder under /var/cache on a machine that had just been started.
It was the first long job on the machine. It did not end: the top's timing audit, on which four
checks wait, was still walking the ports when the run had to be stopped, so release 1.1 is not
signed off. The sign-off command is version 1.6d, the bank's
patience is 3 and the top's 8, and no pending list exists. The figures of the top moved, so the
run was made with ``--record``::

    git clone main release11 && ln -s /var/cache/ropc-r24/build release11/build
    cd release11 && make signoff SIGNOFF_RECORD=--record

The run's parts, in UTC on 2026-12-21:

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
   * - flow, both levels from RTL to GDS
     - 12:19
     - 12:30
   * - sign-off of ``ropc_bank``, ``-j 12``
     - 12:30
     - 12:47
   * - sign-off of ``ropc_slice``, ``-j 12``, every check but the four that wait for the audit
     - 12:47
     - 13:44 (drc, the last of them to end, after 3,418 s)
   * - the top's timing audit, modes func and shift side by side on one thread each
     - 12:56
     - not ended when this record was written (16:34); stopped before 18:15
   * - own checks
     - not reached; run by hand from 16:05 (below)
     - 



Until 16:04 nothing but editing of documents and, at 12:38 for a few seconds each, two runs of
``scripts/repair_buffer_paths.py`` on the final netlists ran beside it. By then the audit's
second walk over the ports had begun at the pace of its first, which put its end after 19:00,
beyond the time available for the run, which had to stop by about 18:15. So from 16:05 the own checks ran on this
build by hand (``make own-checks`` with the steps listed, all but the summed IR, which needs the
top's report), as did the cell tables of ``scripts/cells.mk`` for the top; from 16:22 the flow of
``0e19cdf`` ran on 8 threads in another clone (below), from 16:34 a CI trial on a third, and from 16:35
a trial of another scan order in the second clone (below). The audit went on beside them until
the run was stopped.

The flow rebuilt the partition byte for byte (DEF MD5 ``6f73583764f7...``, that of R14 to R20).
The top's DEF after its routed ECO has the MD5 ``5c84516d6290...``, and its netlist holds 4,109
hold delay cells, as in R23.

The verdicts
------------

::

    SIGNOFF PASS ropc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition passed as in R20; with ``--record`` its record check is not applicable, and the
figures that it wrote to runs/signoff.csv equal R20's. The top had no verdict when the run
was stopped. These of its checks had ended, each PASS (the sign-off log, in the order they ended)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  grid         7 of 7 items passed, 97 s
    PASS  crossings    7 of 7 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  rtl          6 of 6 items passed, 468 s
    PASS  parasitics   3 of 3 items passed, 493 s
    PASS  electrical   13 of 13 items passed, 495 s
    PASS  slack        36 of 36 items passed, 502 s
    PASS  corners      11 of 11 items passed, 510 s
    PASS  coverage     3 of 3 items passed, 774 s
    PASS  macros       15 of 15 items passed, 922 s
    PASS  lvs          7 of 7 items passed, 938 s
    PASS  power        4 of 4 items passed, 1154 s
    PASS  bench        16 of 16 items passed, 1486 s
    PASS  routing      6 of 6 items passed, 1501 s
    PASS  gatesim      24 of 24 items passed, 1646 s
    PASS  ir           2 of 2 items passed, 1681 s
    PASS  mutants      2 of 2 items passed, 2988 s
    PASS  drc          3 of 3 items passed, 3418 s

Not ended: clocks, sdc, constrained and exceptions, which wait for the audit, and after them
goals, levels and record. So the port register spread, the clock slew at the registers and the
top's die-area goal of this layout have no sign-off figure yet, and the top's report.json was
not written.

The audit walks each mode's 1,961 ports twice (rows ``before-port`` and ``after-port`` of its
table). The first walk took from 12:56 to about 15:55 in both modes, at about 8 ports a minute
over its first thousand ports and 22 a minute over the rest. The second walk of mode func stood
at 368 of 1,961 ports at 16:34, and that of mode shift at 434. R20's audit took
304 minutes; at the pace seen here this one would take about 370.

Figures
-------

The partition's figures equal R20's (its report.json): setup +13.3 ps at SS, hold +7.0 ps at FF
and +19.1 ps at SS, power 34.52 mW, IR 0.41% on VDD and 0.38% on VSS, 0 DRC and router
violations.

The top's figures below are read from the reports of the checks that ended (the timing reports
of each mode and corner, the power check's instance report and the IR tool's logs), since the
top's report.json was not written. The slice's power figure is summed here the way the power
check sums it in R20: the top's instances, 14 mW for its four SRAMs from the limits, and the four
partitions at their own 34.52 mW.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - value
     - path or place
   * - setup, func SS
     - +14.4 ps
     - ``g_port[1].u_skid.head_data[10]`` to ``g_arb[3].u_arb.u_out.head_data[72]``
   * - setup, func TT and FF
     - +201.5 and +268.5 ps
     - ``u_bank3`` to ``scan_out[24]``
   * - hold, func SS
     - +25.3 ps
     - ``scan_in[41]`` to ``g_port[2].u_skid.second_data[121]``
   * - hold, func TT
     - +18.5 ps
     - ``u_order_table.owner_q[32]`` to ``owner_q[33]``
   * - hold, func FF
     - +4.7 ps
     - ``scan_in[3]`` to ``u_bank0``
   * - setup, shift SS and FF
     - +763.1 and +889.4 ps
     - ``u_apb_bridge.req_wdata[3]`` to ``u_reg_access.access_wdata[3]``
   * - hold, shift SS and FF
     - +25.3 and +4.7 ps
     - as in func
   * - power of the top's instances at TT on the workload
     - 19.351 mW (internal 15.495, switching 3.290, leakage 0.566)
     - power check's instance report
   * - power of the slice at TT on the workload, summed as above
     - 171.44 mW
     - 19.351 + 14 + 4 x 34.521
   * - static IR drop
     - 1.72% on VDD (12.0 mV), 1.25% on VSS (8.74 mV)
     - IR tool's logs

The own checks, run by hand on this build as described above:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - flat timing, func SS and FF
     - setup +13.4 and +262.5 ps, hold +27.7 and +9.1 ps
     - 0
   * - flat timing, shift SS and FF
     - setup +763.1 and +889.4 ps, hold +27.7 and +9.1 ps
     - 0
   * - slice clock, SS
     - insertion 458.2 ps, skew 75.1 ps (registers from 383.0 to 458.2 ps, mean 418.4 ps), partition pins 237.6 to 258.8 ps, each partition 199.2 to 199.4 ps behind its pin with 21.2 ps of skew inside
     - 595 ps, 100 ps, 280 ps
   * - partition utilization and channels
     - 54.56% placed, 56.82% routed, 6.48 um channels
     - 54% within 1 point, 12 um
   * - SLVT share
     - bank 25.17%, top 2.03%
     - 28%
   * - scan shift
     - 8 bank chains (longest 311), 57 slice chains (longest 388), PASS
     - 
   * - four-state reset on the final netlists, bench assertions, mutant proofs
     - PASS, PASS, PASS
     - 
   * - summed IR drop
     - not run: it reads the top's report.json
     - 3%

Before and after
----------------

Release 1.0 against this layout. The 1.0 figures are R20's and R22's (cells and power by class on
R20's layout); the new ones are this run's, the cells from ``scripts/cells.mk`` on this build
(the top's table without the power columns, which need the top's report.json; the power groups
below are summed from the power check's instance report with the same classes). The partition's
layout is byte for byte R20's, so its column holds for both.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.0 and main
     - top, 1.0 (R20, R22)
     - top, main (R24)
   * - hold delay cells (repair after placement / clock tree / global routing / routed ECO)
     - 1,510 (2 / 858 / 650 / none)
     - 5,837 (27 / 4,840 / 831 / 139), 457.7 um2
     - 4,109 (27 / 24 / 3,702 / 356), 343.0 um2
   * - synthesized logic
     - 24,243, 3,373.8 um2
     - 30,193, 5,556.0 um2
     - 29,781, 5,507.6 um2
   * - repair buffers and inverters (with the scan enable buffer)
     - 2,932, 219.7 um2
     - 5,990, 517.9 um2
     - 6,513, 521.9 um2
   * - repair remapped gates
     - 2,066, 243.5 um2
     - 2,726, 293.3 um2
     - 3,149, 334.0 um2
   * - port buffers, clock tree, clock gates, tie cells
     - 542, 207, 9, 8
     - 1,891, 612, 112, 25
     - 1,888, 612, 112, 25
   * - standard cells without taps, fill and decaps
     - 31,517, 4,036.3 um2
     - 47,386, 7,133.7 um2
     - 46,189, 7,014.2 um2 (-1.7%)
   * - taps, fill and decaps
     - 27,372, 2,326.9 um2
     - 133,093, 29,388.1 um2
     - 133,798, 29,507.5 um2
   * - power of the instances at TT: SRAMs, clock network, logic, all (mW)
     - 11.347, 1.429, 9.745, 22.521
     - 11.279, 2.208, 5.883, 19.369
     - 11.279, 2.200, 5.873, 19.351
   * - of it internal / switching / leakage (mW)
     - 16.718 / 5.212 / 0.591
     - 15.532 / 3.268 / 0.569
     - 15.495 / 3.290 / 0.566
   * - of it the hold delay cells (mW)
     - 0.297
     - 0.234
     - 0.193
   * - level's power figure on the workload (mW)
     - 34.52
     - 171.45
     - 171.44 (summed here, see above)
   * - setup, func SS / FF (ps)
     - +13.3 / +279.5
     - +32.0 / not recorded
     - +14.4 / +268.5
   * - hold, func SS / FF (ps)
     - +19.1 / +7.0
     - not recorded / +8.7
     - +25.3 / +4.7
   * - flat timing across levels, setup SS, hold SS / FF (ps)
     - 
     - +13.4, +27.9 / +8.7
     - +13.4, +27.7 / +9.1
   * - slice insertion and skew, SS (slice clock check)
     - 
     - 463.4 ps and 79.0 ps
     - 458.2 ps and 75.1 ps
   * - partition clock pins, SS
     - 
     - 242.5 to 264.1 ps
     - 237.6 to 258.8 ps
   * - port register spread about the mean, SS / TT / FF (clocks check)
     - 8.6 / 7.4 / 6.4 ps
     - 10.1 / 9.7 / 9.9 ps
     - no figure: the clocks check had not ended

The top's standard-cell area fell by 119.5 um2 (1.7%): 114.7 um2 less of hold delay cells,
48.4 um2 less of synthesized logic and 1.1 um2 less of port buffers and clock tree, against
40.7 um2 more of remapped gates and 4.0 um2 more of repair buffers. Which of the synthesized
gates that repair removed or remapped account for the 48.4 um2 was not traced. The
hold delay cells' power fell by 0.041 mW, and the top's instances by 0.018 mW, since the cells
sit on ports that switch at the workload's rate.

The slice's clock moved little, since the tree is built from the same placement and only the
scan chains' order changed before it. The latest register came 5.2 ps sooner (458.2 against
463.4 ps), the earliest 1.5 ps sooner (383.0 against 384.5), so the skew fell from 79.0 to
75.1 ps; the partition pins came 4.7 to 5.3 ps sooner (237.6 to 258.8 against 242.5 to
264.1 ps). All stay within their limits of 595, 100 and 280 ps. Whether the port registers stay
within the clocks check's window at every corner is for the unfinished clocks check to decide.
The fix did not touch their clock, but the tree builder ran again after the reorder, so their
arrivals may have moved by a few ps, as the partition pins did.

The repair buffers and inverters of the top grew by 523. ``scripts/repair_buffer_paths.py`` on
the final netlist names 6,235 of the 6,512 ``rebuffer`` (timing repair), 268 ``load_slew`` and 9
``max_length``, so the class is timing repair, not long wires (only 9 cells repair length). To
find where the 523 come from, the flow of ``0e19cdf`` was run again at 16:22 in another clone
(both DEF MD5 sums those of R20, ``6f73583764f7...`` and ``a6c99cf037ac...``), and the same cell
table and path count were made from it. Up to placement the two are the same. After it:

.. list-table::
   :header-rows: 1

   * - stage
     - 1.0: repair buffers, remapped gates, synthesized gates removed
     - main: the same
   * - clock tree
     - +287, -90, 65
     - +458, +252, 292
   * - global routing
     - +673, +164, 156
     - +1,025, +245, 341
   * - routed wire length (router's log)
     - 669,400 um
     - 702,281 um
   * - wire length estimated at the clock tree stage
     - 610,523 um
     - 641,612 um

By path the growth lies on register outputs (register to logic, or to logic and a register:
1,019 to 1,182; register to register: 209 to 281), logic into registers (100 to 219) and logic to
logic (1,692 to 1,793). The wire grew by 31.1 mm already in the clock tree stage's first estimate,
which the scan reorder precedes, so it comes from the reorder: each chain now visits the flops of one clock
gate in the order in which location stitched them, so a hop skips the flops of other gates in
between and is longer. A register's output feeds its functional loads and the next flop's scan
input on one net, so the longer scan branch loads the functional path and timing repair buffers
it. The cost is 523 buffers, 423 remapped gates and 4.9% of wire, against the 1,677 shift-path
hold cells that the reorder saved; the area still fell by 119.5 um2.

A trial from 16:35, in the clone of ``0e19cdf`` brought up to ``9e1fba0``, ordered each gate's
flops by distance (from the chain's first flop, always the nearest flop of the same gate next,
and at the end of a gate's flops the nearest flop of any gate not yet visited) and was judged at
global routing from the flow's metrics, against R24's stages:

.. list-table::
   :header-rows: 1

   * - figure
     - R24 (order of location stitching within each gate)
     - trial (order by distance)
   * - hops between gates after the reorder
     - 603
     - 596
   * - wire estimated at the clock tree stage
     - 641,612 um
     - 616,595 um
   * - buffers inserted and removed by setup repair, clock tree stage
     - 1,262 and 437
     - 1,022 and 428
   * - hold delay cells inserted at global routing
     - 3,702
     - 3,983
   * - setup after global routing's repair, worst and total
     - -8.3 ps, -13.5 ps
     - -12.1 ps, -27.5 ps
   * - standard-cell area after global routing
     - 7,269.8 um2
     - 7,305.8 um2

The shorter hops took back 25 mm of the 31 mm, but they need more hold cells on the shift paths
(281 more), setup after global routing was worse, and the area 36 um2 larger, so the trial was
not kept. The trial's scan_reorder change is not in the repository.

What is open
------------

* The top's verdict. The next release run needs the top's timing audit to end, about six hours
  at the pace seen here, so ``make signoff`` takes about seven hours in one go.
* The port register spread of this layout, which only the clocks check gives.
* The aim of at most 1,000 hold delay cells at the top, missed at 4,109 (R23 gives what limits
  it).
* The 523 more repair buffers and inverters at the top than in 1.0, and 4.9% more wire, from the
  longer scan hops of the reorder (above); an order by distance cost more than it saved.
