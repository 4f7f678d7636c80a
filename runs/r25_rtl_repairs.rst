R25: four RTL repairs of the top, two layouts and sign-off of both levels
=========================================================================

Four faults of the top's RTL were repaired, each with a bench run or assertion that fails before
the repair and passes after it, and the slice was laid out again and signed off. The partition's
RTL did not change, and its layout came out byte for byte that of R20 and R24.

The faults and their repairs
----------------------------

A core reset of one or two cycles. The banks take the core reset through ``bank_rst_n`` at the
top and a flop of their own, so they entered and left reset two cycles after the top's logic. In
those two cycles a bank's hits were counted by a register file that had just been reset, and its
returns decremented ordering-table counts that the reset had cleared, so a count wrapped to 31,
the table never read empty and a later Flush never ended. The top's logic now enters reset with
its synchronizer as before and leaves it two cycles later, in the same cycle as the banks
(``0ecbc43``). The new run ``pulse_reset`` (second part of ``short_reset``) replays the case of a
reset sampled at one edge after five reduced hits, then resets the core for one and for two
cycles at eight offsets each, with hits in two banks and write-backs and fills open in the other
two. After each reset it reads the counters and STATUS, expects a Flush of the empty slice to end
within 100 cycles, and checks traffic after it. Before the repair::

    ERROR ... reset at the edge after five hits: HITS reads 00000001, expected 00000000
    ERROR ... STATUS 00000001 100 cycles after a Flush of the empty slice
    ERROR ... evict_quad_0_first: ... bank 3 sends quad 3 before any quad-0 word since reset

In the exact case HITS read 1; the take and reset edges were confirmed in the log. The runs
``short_reset`` and ``reset_corners`` passed on the faulty RTL.

The ordering table's rate. An entry was freed the cycle after its count reached zero and could be
taken a cycle later, so a request to a new tile held an entry for 9 cycles, and 32 entries
carried 3.56 new tiles a cycle. An entry that no port waits on and no granted request increments
is now freed in the cycle of its last return, a hold of 8 cycles (``aa1c8db``). The partition's
5-bit indexes are unchanged. The run ``tile_rate`` (second part of ``full_table``) warms 16 tiles
in each bank and offers 1,000 full-coverage quads a port, quad i to tile i mod 16, then 400 a port
with 2, 4, 8, 12, 16 and 32 tiles. It allows 4 cycles of start-up over the quad count.

.. list-table::
   :header-rows: 1

   * - tiles a port, quads a port
     - before the repair (cycles)
     - after (cycles)
   * - 16, 1,000
     - 1,124 (3.558 quads a cycle for the slice)
     - 1,000 (4.000)
   * - 2, 4 and 8, 400
     - 400
     - 400
   * - 12, 16 and 32, 400
     - 449
     - 400

IDLE with a read-request credit out. STATUS.IDLE left the read-request credits out, so it read 1
while L2 still held one. The fill engine now reports all four credits back, and IDLE requires it;
Flush and Clear sequencing is unchanged (``76bca23``). The run ``idle_credit`` (second part of
``starve``) holds the credit back after a fill's data beat. Before the repair::

    ERROR ... STATUS 00000004 with a read-request credit held by L2, expected IDLE 0

The APB answer under a core reset. A core reset cleared ``ack_rdata`` and set ``ack_err`` in the
edge in which it dropped ``ack``, while the pclk side could still see the acknowledge up. The read
data now have no reset and are loaded only by a run, behind a clock gate of their own
(``7932c7c``), and the crossing's reasons in the sign-off configuration are stated per signal
(``4084a06``). The slice assertion ``answer_data_held`` requires that the read data never change
at a clk edge where ``ack`` or either stage of the bridge's acknowledge synchronizer is up, and
``answer_error_held`` that the error bit changes there only by rising with a core reset. On the
faulty RTL the first fired 32 times in ``reset_corners`` and 8 times in ``core_reset``, both of
which still ended in BENCH PASS::

    answer_data_held: ... ack_rdata changes from 524f5043 to 00000000 while the pclk side can see
    the acknowledge (ack 1, synchronizer 11)

Two bad copies of ``ropc_reg_access.sv`` in tests/cases (read data reset again, error bit cleared
as the acknowledge falls) each fail on their own assertion in ``make bench-assertions-bad``
(run again on ``af54cf7``: every bad copy failed on its own assertion).

The bank's assertion file now carries an SRAM read over the waiting cycle at ``BLEND_PIXELS`` 2
and 3 (``04907f5``). At 4 it checks what it checked before.

Bench figures after the repairs (``make bench-assertions`` on ``2f07b1d``): 12 bank runs and 12
slice runs pass with the assertion files bound in; the workload's ``quads_per_cycle`` stays 4.000.
``make mutant-proofs`` passes its four proofs on ``0fba619``.

``make blend-pixels2`` on ``aa1c8db`` measured the latencies at ``BLEND_PIXELS = 2`` that the
specification now gives. Of the uncontended hits, 92 reduced hits took 7 cycles and 3 took 8, and
8 expanded or partial hits took 13 and 14 took 14, by the phase of the step at acceptance. The
rates are 0.500 and 0.125 quads a cycle. Every error of the runs concerns latency or rate (no
data check failed), as in R3.

Layouts
-------

Two layouts were made. The first came from the RTL of ``aa1c8db`` with the flow unchanged
(layout A). Its skew across the slice was over the limit, so the partition clock trunk was
changed and the top laid out again (layout B, ``af54cf7``). Both ran on a machine that had just
been started, with ``build/`` under /var/cache, in UTC on 2026-12-22.

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
   * - layout A: flow, both levels from RTL to GDS, 8 threads
     - 00:42
     - 00:47
   * - sign-off of ``ropc_bank`` on layout A's build, ``-j 12``
     - 00:50
     - 01:04
   * - sign-off of ``ropc_slice`` on layout A, ``-j 12``, with ``--record``
     - 01:04
     - 03:14
   * - own checks on layout A (all but the summed IR)
     - 01:47
     - 02:07
   * - layout B: the top again from the floorplan, 8 threads, in a second clone of ``af54cf7``
     - 02:42
     - 02:47
   * - sign-off of ``ropc_slice`` on layout B in the second clone (see below)
     - 02:47
     - stopped at 03:16
   * - own checks on layout B in the second clone (all but the summed IR)
     - 03:16
     - 03:31
   * - layout B again in the first build: the top from the floorplan, 8 threads
     - 03:17
     - 03:21
   * - sign-off of ``ropc_slice`` on layout B, ``-j 12``, with ``--record``
     - 03:21
     - 04:08
   * - CI trial, ``.ci/run`` with an empty HOME on a clean clone of ``af54cf7``
     - 03:54
     - 04:13
   * - own checks on layout B (all), ``make own-checks``
     - 04:18
     - 04:30
   * - hand-off views of layout B, ``make -j3 handoff`` and ``make -j4 handoff-check``
     - 04:31
     - 04:40

The partition's DEF has the MD5 ``6f73583764f7...`` in both builds, that of R14 to R24, so the
partition's sign-off run in the first build serves both runs of the top there; its folder was
also copied into the second clone's build (below). The top's DEF after its routed ECO has the MD5
``9393e177e797...`` in layout A and ``83d504a7a850...`` in layout B. Layout B was built three times
from ``af54cf7``'s content (in the second clone before and after the commit, and in the first
build), always with the same DEF.

Layout A and the slice's skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command passed layout A (below), but the own check of the slice clock failed::

    slice_clock: FAIL, skew 110.5 ps is above 100 ps
      top: 9300 flops, 367.8 to 393.9 ps
      u_bank0: pin 278.9 ps, flops 457.0 to 478.2 ps, 199.3 ps behind the pin, internal skew 21.2 ps
      u_bank3: pin 276.6 ps, flops 454.7 to 475.9 ps, 199.3 ps behind the pin, internal skew 21.2 ps

The partition clock trunk (spine up the west side of the partition column, split, two buffers a
branch) reached the pins at 216.9 ps in the clock tree stage's estimate, as in R24 (217.0 ps; the
flow of ``f7ae79d`` was run again in another clone for this, and its top came out byte for byte
R24's, MD5 ``5c84516d6290...``). Its aim is the top registers' mean arrival less the partition's
196 ps, and that mean came 15 ps sooner than in R24 (aim 177.5 against 192.5 ps), since the top's
own tree came out shallower. After routing the trunk was another 20 ps later than R24's. The
trunk's buffers stand in the same places and its wires take the same lengths on M7, but the
flow's SPEF gives its nets more capacitance from the wiring beside them:

.. list-table::
   :header-rows: 1

   * - net (flow's SPEF)
     - R24 (fF)
     - layout A (fF)
     - arrival at the driver's output, R24 / layout A (ps)
   * - ``clk_trunk_spine_2_net``
     - 10.3
     - 16.2
     - 124.7 / 129.1
   * - ``clk_trunk_spine_3_net`` (to the four branches)
     - 28.4
     - 39.4
     - 165.3 / 178.2
   * - ``clk_trunk_u_bank0_1_net``
     - 12.1
     - 10.7
     - 207.8 / 229.9

The trunk was already later than its aim at the clock tree stage, where pad buffers at its root
can only add delay, so it had to become faster. Two changes, each from the figures above
(``af54cf7``): a spine step of 100 um, which gives the spine two buffers in place of three (at the
clock tree stage the pins came 12.4 ps sooner, at 204.5 ps), and a rule of double width and
spacing on M5 to M7 for the trunk's nets, against the coupling. With the flow's parasitics the
skew fell from 97.1 to 75.2 ps and the partition pins to 212.5 to 244.2 ps. Both changes were
tried together, in one run, and kept.

Layout B was first signed off in the second clone, with the partition's sign-off folder copied
in. The sign-off command did not take that copy as the partition's own run: its power check
counted each partition at 0 mW (no note "each ropc_bank counts with the 34.52 mW of its own
run"), so its IR figure (0.85% on VDD) left the partitions out. That run was stopped in its
audit at 03:16, and layout B was built again in the first build (MD5 ``83d504a7a850...`` again)
and signed off there, where the partition's run stands. Its timing figures and the own checks
made on the second clone's extraction are the same as those of the run below.

The verdicts
------------

::

    SIGNOFF PASS ropc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ropc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (layout A)
    SIGNOFF PASS ropc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (layout B)

The partition's run was made without ``--record``, so its record check compared its figures with
runs/signoff.csv and passed: they equal R20's. Both runs of the top were made with ``--record``;
runs/signoff.csv holds layout B's figures. On layout A the own checks all passed but the slice
clock (skew 110.5 ps) and the summed IR, which was not run. On layout B every own check passed
(below).

The own checks on layout B (``make own-checks``, 04:18 to 04:30), every one PASS:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - flat timing, func SS and FF
     - setup +5.7 and +245.3 ps, hold +27.9 and +3.2 ps
     - 0
   * - flat timing, shift SS and FF
     - setup +776.1 and +892.1 ps, hold +27.9 and +3.2 ps
     - 0
   * - slice clock, SS
     - insertion 456.1 ps, skew 89.4 ps, top registers up to 407.4 ps, partition pins 219.8 to 256.7 ps, each partition 199.2 to 199.4 ps behind its pin
     - 595 ps, 100 ps, 280 ps
   * - partition utilization and channels
     - 54.56% placed, 56.82% routed, 6.48 um channels
     - 54% within 1 point, 12 um
   * - summed IR drop, VDD and VSS
     - 2.131% and 1.627%
     - 3%
   * - SLVT share
     - bank 25.17%, top 0.51%
     - 28%
   * - scan shift
     - 8 bank chains (longest 311), 57 slice chains (longest 388)
     - 
   * - four-state reset on the final netlists, bench assertions, mutant proofs
     - PASS, PASS, PASS
     - 

``make handoff`` rebuilt the routed ECO on the way (MD5 ``83d504a7a850...`` again) and wrote the
views; ``make handoff-check`` read them back with no failure: pin names, directions, layers and
shapes agree in LEF, Liberty, GDS and netlist at both levels (1,964 ports at the top), and the 16
timing runs of the standalone and project constraints pass (func SS setup +5.35 ps, hold at FF
+9.20 ps standalone). The standalone constraints assume ``clk`` at 322.1 to 379.7 ps at SS (mean
350.9) and 197.5 to 229.5 ps at FF at the top.

Layout A's timing audit (modes func and shift side by side) walked its ports from 01:13 to
03:14, about two hours, and layout B's from 03:26 to 04:08, 42 minutes, where R24's had not ended after
five and a half hours. What sets its pace was not found.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (top)
     - R24 (before the repairs)
     - R25, layout A
     - R25, layout B
   * - setup, func SS / TT / FF (ps)
     - +14.4 / +201.5 / +268.5
     - +28.0 / +187.9 / +254.4
     - +5.7 / +168.5 / +225.3
   * - setup path at SS
     - ``g_port[1].u_skid.head_data[10]`` to ``g_arb[3]`` output
     - ``g_port[2].u_skid.head_data[5]`` to ``u_order_table.count_q[18]``
     - ``u_order_table.valid_q[3]`` to ``g_arb[0]`` output
   * - hold, func SS / TT / FF (ps)
     - +25.3 / +18.5 / +4.7
     - +18.3 / +16.3 / +3.5
     - +20.7 / +18.9 / +3.1
   * - flat timing, setup SS, hold SS / FF (ps)
     - +13.4, +27.7 / +9.1
     - +13.4, +27.9 / +2.9
     - +5.7, +27.9 / +3.2
   * - slice insertion and skew, SS (ps)
     - 458.2 and 75.1
     - 478.2 and 110.5
     - 456.1 and 89.4
   * - top registers, SS (ps)
     - from 383.0
     - 367.8 to 393.9
     - 366.7 to 407.4
   * - partition clock pins, SS (ps)
     - 237.6 to 258.8
     - 257.2 to 278.9
     - 219.8 to 256.7
   * - port register spread about the mean, clk, SS / TT / FF (ps)
     - no figure
     - 13.3 / 10.1 / 8.8
     - 14.2 / 10.8 / 9.3
   * - hold delay cells (placement, clock tree, global routing, routed ECO)
     - 4,109 (27, 24, 3,702, 356), 343.0 um2
     - 4,434 (27, 30, 4,142, 235), 367.1 um2
     - 4,348 (27, 32, 4,219, 70), 365.8 um2
   * - synthesized logic, repair buffers and inverters, remapped gates
     - 29,781, 6,513, 3,149
     - 31,333, 4,587, 1,520
     - 30,896, 5,660, 2,146
   * - clock tree cells
     - 612
     - 616
     - 615
   * - standard cells without taps, fill and decaps
     - 46,189, 7,014.2 um2
     - 44,510, 6,888.2 um2
     - 45,681, 6,984.5 um2
   * - power of the top's instances at TT on the workload (mW)
     - 19.351
     - 19.415
     - 19.421 (internal 15.582, switching 3.280, leakage 0.559)
   * - of it SRAMs, clock network, logic, hold delay cells (mW)
     - 11.279, 2.200, 5.873, 0.193
     - not summed
     - 11.278, 2.330, 5.813, 0.201
   * - power of the slice on the workload (mW)
     - 171.44 (summed by hand)
     - 171.50
     - 171.51
   * - static IR drop, VDD / VSS
     - 1.72% / 1.25%
     - 1.72% / 1.25%
     - 1.72% / 1.25%
   * - SLVT share of the top (placed netlist)
     - 2.03%
     - 0.51%
     - 0.51%

The top's synthesized netlist has 32,490 cells in both layouts, 135 more than 1.0's 32,355
(R20), from the new RTL. After repair more of its cells stay as synthesized (31,333 and 30,896
against R24's 29,781) and fewer were added as buffers or remapped gates, so in layout B the top's
standard-cell area is 29.7 um2 (0.4%) less than R24's. Setup at SS in layout B (+5.7 ps) is
22.3 ps below layout A's. Its worst path runs inside the top, from the ordering table to bank 0's
arbiter output register, and the top's own tree differs between the two layouts (registers from
366.7 to 407.4 ps against 367.8 to 393.9 ps). The share of each cause was not traced. The routed
ECO added 70 hold delay cells in layout B and 235 in layout A.

What is open
------------

* The skew across the slice is 89.4 ps of the 100 ps allowed, and the trunk still reaches the
  partition pins 27 ps after its aim at the clock tree stage. Setup at SS is +5.7 ps.
* The aim of at most 1,000 hold delay cells at the top, missed at 4,348 (R23 gives what limits
  it).
* No release run: both levels were signed off in separate steps on one build, not by one
  ``make signoff`` on a clean clone.
* That a bank keeps its eviction-port rules after a short core reset is asserted on bench traffic
  and not proved.
* The 100-cycle bound of ``pulse_reset`` on a Flush of the empty slice rests on a bank checking one
  line a cycle, which the specification does not state. ``idle_credit`` covers one read of one
  bank.
