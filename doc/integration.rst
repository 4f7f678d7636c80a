Songlark-ROPC integration notes
===============================

These notes are for the team that places the slice in the GPU. The slice is one hard macro,
``ropc_slice``, of 216 x 432 um with the four bank partitions inside it (R19). A GPU carries 16
copies, one beside each L2 slice. The L2 channels leave on the east edge, so each copy is placed
with that edge toward its L2 slice. Ports and registers are described in the Songlark-ROPC
interface document, and the behaviour in the Songlark-ROPC specification.

Every figure below names the run that made it, and the table of runs (Runs) gives its commit.
Release 1.0 is signed off on both levels: ``make signoff`` in one go ended in SIGNOFF PASS on the
partition and then on the top (R20), and its layout is the same in R14 to R20, so figures of R19
hold for it too. Main is signed off on both levels as well, on a layout of its own:
one ``make signoff`` on a clean clone of ``4f57c98`` passed (R26), and built the layout of R25
byte for byte with the same figures, so R25's figures hold for it. Its
ports, outline, supplies and the ends and lengths of its scan chains are those of 1.0, and the
pin placer may have moved pins within their sides (the LEF is the reference). It differs in four
corner cases of behaviour, which the interface document describes (a short core reset, IDLE, the
APB answer under a core reset and the rate over many tiles), in its hold delay cells and scan
order (R22 to R24), and in the partition clock trunk (R25). The figures of main that were
measured again are in the table under Main's layout below. Every other figure below is 1.0's. The SRAM views are typical-only, so every timing, power and IR figure that rests on
them is an estimate.

Main's layout
-------------

.. list-table:: Figures of main that differ from release 1.0
   :header-rows: 1

   * - figure
     - main
     - 1.0
     - run (main)
   * - ``clk`` at the top's own registers, mean, SS and FF
     - 351.3 and 214.9 ps
     - 370.0 and 225.8 ps
     - R25
   * - ``clk`` at every register of the slice, late side of the derate, SS
     - 366.7 to 456.1 ps
     - 384.5 to 463.4 ps
     - R25 own checks (slice clock)
   * - ``clk`` at the partition clock pins, SS
     - 219.8 ps (``u_bank2``) to 256.7 ps (``u_bank3``)
     - 242.5 to 264.1 ps
     - R25 own checks (slice clock)
   * - ``clk`` skew across the slice, SS
     - 89.4 ps (limit 100 ps)
     - 79.0 ps
     - R25 own checks (slice clock)
   * - ``clk`` port registers about their mean, SS, TT and FF
     - 14.2, 10.8 and 9.3 ps
     - 10.1, 9.7 and 9.9 ps
     - R25
   * - setup at SS, top and flat across levels
     - +5.7 and +5.7 ps
     - +32.0 and +13.4 ps
     - R25, R25 own checks
   * - hold at FF, top and flat across levels
     - +3.1 and +3.2 ps
     - +8.7 and +8.7 ps
     - R25, R25 own checks
   * - hold delay cells at the top
     - 4,348
     - 5,837
     - R25
   * - standard-cell area of the top, taps, fill and decaps apart
     - 6,984.5 um2
     - 7,133.7 um2
     - R25
   * - power of the slice on the workload, TT
     - 171.51 mW
     - 171.45 mW
     - R25
   * - static IR drop at the top, VDD and VSS
     - 1.72% and 1.25%
     - 1.72% and 1.25%
     - R25

The partition's layout and figures are 1.0's (R25 and R26 passed it again, byte for byte the same).
Main's hand-off views were built and read back in R25 (``make handoff``, ``make handoff-check``),
and the latencies of its standalone constraints are in the table under Hand-off views.

Outline and pins
----------------

The partitions are stacked in the middle column of the macro, with the blend ports and the
ordering table in the west strip, the eviction and fill path in the east strip and the APB side in
the south strip (Songlark-ROPC specification, Floorplan). Signals are routed on M2 to M7, and M8
and M9 carry only power, so the slice occupies every layer up to M9.

The pin script puts each group on its own side and fixes ``clk`` on the west edge, 5.0 um above
the southwest corner. The pin placer chooses every other position within its side, so those can
move in a new layout, and the LEF is the reference. The spans below are those of the layout of
R19.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position along the edge
   * - ``blend0_`` to ``blend3_``
     - west
     - M4
     - y from 117.4 to 262.8 um, the four ports interleaved
   * - ``clk``
     - west
     - M4
     - y = 5.0 um
   * - ``l2w_``, ``l2r_``, ``l2d_``
     - east
     - M4
     - y from 122.0 to 268.4 um
   * - ``apb_``
     - south
     - M5
     - x from 0.8 to 13.0 um, except ``apb_penable`` at x = 214.9 um
   * - ``presetn``, ``rst_n``, ``pclk``
     - south
     - M5
     - x = 3.7, 3.8 and 10.3 um
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - x from 4.2 to 35.4 um
   * - ``scan_en``
     - south
     - M5
     - x = 93.3 um
   * - ``VDD``, ``VSS``
     - over the core
     - M9
     - straps, see Power

Clocks
------

``clk`` is the core clock at 1.0 GHz, and ``pclk`` the APB clock at 100 MHz, asynchronous to
``clk``. Both run at 100 MHz in scan shift. ``clk`` is meant to come from the GPU clock spine at
the southwest corner. Inside, the top's registers get a tree from that entry, and the four
partition clock pins get a trunk of their own up the west side of the partition column
(Songlark-ROPC specification, Clocking).

The port budgets count from the mean clock arrival at the top's own registers, not from the clock
pin. They hold as stated when the GPU clocks its registers at the other end of each port path
with that same latency (370.0 ps after the pin at SS and 225.8 ps at FF for ``clk``). At SS the
port registers lie within 10.1 ps of that mean, and it is this spread, not the skew across the
whole slice, that the timing of the ports sees.

.. list-table:: Clock arrival after the clock pin
   :header-rows: 1

   * - clock
     - corner
     - registers
     - arrival
     - run
   * - ``clk``
     - SS
     - the top's own, mean
     - 370.0 ps
     - R19
   * - ``clk``
     - FF
     - the top's own, mean
     - 225.8 ps
     - R19
   * - ``clk``
     - SS
     - every register of the slice, late side of the 5% derate
     - 384.5 to 463.4 ps, mean 420.7 ps
     - R19 own checks (slice clock)
   * - ``clk``
     - SS
     - partition clock pins
     - 242.5 ps (``u_bank1``) to 264.1 ps (``u_bank0``)
     - R19 own checks (slice clock)
   * - ``clk``
     - SS and FF
     - a partition alone, from its pin, mean
     - 195.7 and 113.8 ps
     - R18
   * - ``pclk``
     - SS
     - the top's own, mean
     - 120.6 ps
     - R19
   * - ``pclk``
     - FF
     - the top's own, mean
     - 74.7 ps
     - R19

The slice clock check reads every register on the late side of the derate, and its arrivals lie
later than the sign-off means, so figures should be compared only within one source.

.. list-table:: Skew
   :header-rows: 1

   * - clock and registers
     - skew
     - limit
     - run
   * - ``clk`` across the slice, SS
     - 79.0 ps
     - 100 ps
     - R19 own checks (slice clock)
   * - ``clk`` inside a partition, SS
     - 19.0 ps
     - 40 ps
     - R18
   * - ``clk`` port registers about their mean, SS, TT and FF
     - 10.1, 9.7 and 9.9 ps
     - 50 ps
     - R19
   * - ``pclk`` port registers about their mean, SS and FF
     - 1.2 and 1.5 ps
     - 500 ps
     - R19

The skew of ``clk`` across the whole slice at FF, and the earliest and latest register at FF,
have not been measured.

Port budgets
~~~~~~~~~~~~

Every port is assumed to be driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The minimum
delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``blend0_`` to ``blend3_``
     - 450 ps
     - 450 ps (``ready``)
   * - ``l2w_``, ``l2r_``, ``l2d_``
     - 500 ps
     - 550 ps
   * - ``apb_`` (on ``pclk``)
     - 4 ns
     - 4 ns
   * - ``scan_`` and ``scan_en``
     - 40% of the period
     - 40% of the period

In scan shift every port but the resets and ``scan_en`` takes 4 ns of the 10 ns period.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low, and either may be asserted and
released at any time without the other. Each passes its own two-flop synchronizer, and every flop
behind it has a synchronous reset, so each clock must run while its reset is asserted. The
slice bench applies core resets from 1 to 80 cycles long, those of one and two cycles in the
middle of hits, write-backs and fills (runs ``short_reset`` and ``reset_corners``), and every run
passed in R25. At the pins both resets are timed only by a
bound of one period of their own clock (R19).

A core reset alone discards the cache without write-back, so the data of a write-back that was
only partly sent are lost, and it returns the core registers to their reset values. The L2
partner must reset its channel state (credit counts, read ids, returns in flight) with the same
``rst_n``, because the three L2 channels belong to the core reset on both sides (DR-6). After
release the slice writes CLEAR into all 16K tile modes, which takes 256 cycles. An APB reset alone
keeps the core registers.

The columns for a low reset hold from the fourth edge of its clock after the reset falls.

.. list-table::
   :header-rows: 1

   * - ports
     - ``rst_n`` low
     - after ``rst_n`` rises
     - ``presetn`` low
     - after ``presetn`` rises
   * - ``blendN_ready``
     - 0
     - 0 for the 256-cycle mode clear, then 1 while the skid buffer has room
     - unaffected
     - unaffected
   * - ``blendN_valid`` and the request
     - not taken, since ready is 0
     - not taken until ready rises
     - taken as usual
     - taken as usual
   * - ``l2w_valid``, ``l2r_valid``, ``l2d_credit``
     - 0
     - idle until the first miss after the mode clear
     - unaffected
     - unaffected
   * - ``l2w_credit``, ``l2r_credit``, ``l2d_valid``
     - ignored
     - counted from 4 write and 4 read-request credits held by the slice and 1 read-data credit
       held by L2
     - unaffected
     - unaffected
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - a pending access ends with PSLVERR, and a new one ends with PSLVERR at once
     - every access ends with PSLVERR and no effect until the pclk side sees the release and for
       64 ``clk`` cycles after it, then accesses run normally (STATUS.CLEAR_BUSY is 1 during the
       mode clear)
     - ``apb_pready`` is 0 and no access is taken. The transfer in flight is abandoned, and it
       runs exactly once if it had reached the core.
     - an access in the first ``pclk`` cycle runs normally

The slice bench keeps traffic on all four blend ports across four APB resets, and fails if the
traffic has ended before them (run ``apb_reset``, R19).

Power
-----

The slice takes its supplies from ten ``VDD`` and ten ``VSS`` straps on M9, which are its supply
pins and run vertically over the full core height (y from 2.2 to 429.8 um). The GPU grid connects
to these straps. Inside, an M8 mesh crosses every M7 strap, and the partitions join the M7 straps
from their supply pins on M6.

.. list-table:: Supply straps of the top (layout of R19)
   :header-rows: 1

   * - layer
     - width
     - pitch
     - use
   * - M9
     - 1.6 um
     - 21.6 um for each net, ``VSS`` 2.6 um west of ``VDD``
     - supply pins, ``VDD`` centred at x = 7.96 to 203.16 um
   * - M8
     - 1.6 um
     - 10.8 um
     - horizontal mesh
   * - M7
     - 0.544 um
     - 21.6 um
     - straps over the logic and the partitions, shared with the top's signals

The pitches of M8 and M9 were set in R11, where they took the drop at the top from 4.80% to 1.72%
on ``VDD``.

The IR figures are static, with ideal supplies on the M9 pin shapes (R19), so they assume that
the GPU grid holds every strap at the supply. The specification shares the whole 3% between the
partition (1.0%) and the top (2.0%), because the drops add, and leaves no share to the GPU grid.
Any drop of the GPU grid at the straps therefore comes on top of these figures.

.. list-table:: Static IR drop (estimates)
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
     - run
   * - partition
     - 1.0%
     - 0.41%
     - 0.38%
     - R18
   * - top
     - 2.0%
     - 1.72% (12.1 mV)
     - 1.25% (8.74 mV)
     - R19
   * - summed
     - 3.0%
     - 2.13%
     - 1.63%
     - R19 own checks

The slice uses 2.13% on ``VDD`` and 1.63% on ``VSS``, so 0.87% and 1.37% of the 3% are unused.
At 0.63 V each 1% is 6.3 mV.

Power is measured on the slice bench's sustained workload, which sends reduced-tile hits from all
four ports to four different banks and measures 4.0 quads a cycle between 1,128 and 2,128 ns
(R19). The figure is an estimate, because the SRAMs count only at their typical Liberty views and
the specification's 3 mW for each 256x64 and 4 mW for each 64x256. The activity comes from a run
without cell delays, so glitch power is left out. The power is the average over the whole run of
2,725 ns. Besides the sustained window this covers the reset, the mode clear, the register
set-up, a warm-up with 16 cold misses, and the drain and Flush after the window, so it is not the
power of the window alone.

.. list-table:: Power at TT on the workload (estimates)
   :header-rows: 1

   * - figure
     - value
     - run
   * - slice
     - 171.45 mW (467.2 nJ in 2,725 ns)
     - R19
   * - of it, the four partitions
     - 4 x 34.52 mW
     - R19, each at the power of its own run (R18)
   * - of it, the top's four SRAMs
     - 25.28 mW
     - R19
   * - of it, the clock network of the top
     - 2.21 mW
     - R19
   * - one partition on its own workload (one quad a cycle)
     - 34.52 mW, 23.35 mW of it in its SRAMs
     - R18

Scan and test
-------------

The slice has 57 scan chains, shifted with ``scan_en`` high and both clocks at 100 MHz. Each chain
stays on one clock, and none holds more than 500 flops. The lengths below are from the trace of
the routed netlists in R19 (the top's before its routed ECO), and the scan description traced
from the ECO'd layout in R21 agrees with them in every chain. The scan shift check of R19 passed 64 bits
through every chain with both clocks from one 100 MHz source, with 0 wrong and 0 unknown bits.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - clock
     - length
     - data at ``scan_out``
   * - ``[8b+7:8b]``
     - the eight chains of bank b (b = 0 to 3)
     - ``clk``
     - 311, the last chain of each bank 307
     - inverted
   * - ``[55:32]``
     - the top's core chains
     - ``clk``
     - 388, chain 55 374
     - not inverted
   * - ``[56]``
     - the APB side
     - ``pclk``
     - 88
     - not inverted

The ASAP7 scan flop has only an inverted output, so data invert from flop to flop along a chain.
The scan description in the hand-off lists every chain in shift order with the inversion at each
cell and from ``scan_in`` to ``scan_out``, and the tester must take the polarity of each bit from
it. The last column above is what the trace of R19 found for whole chains.

``scan_en`` is also the test enable of every clock gate, so every gate is open in shift. Inside,
it drives 9,502 pins through a tree of 536 buffers, at most 18 deep (R19). Sign-off holds it at 1
in shift and at 0 in the functional mode, so its switching is timed in neither. The constraints
assume that it changes only between cycles of the 100 MHz test clock. Shift meets timing with
+771.4 ps of setup at SS and +8.7 ps of hold at FF (R19). No capture mode of its own is signed
off. A capture cycle with ``scan_en`` low runs through the functional paths, which the functional
mode times at 1.0 GHz.

Known risks
-----------

Four risks were known before the design started. The table gives what the design does about each
and the figure that shows the outcome.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - risk
     - what the design does
     - figure
   * - The far partitions sit farthest from the clock entry at the southwest corner, so
       insertion delay and skew are both at stake.
     - Clock buffers and gates are LVT and the trunks run on M5 and above (DR-10). The partition
       pins get a trunk of their own up the west side of the partition column, to a split midway
       between ``u_bank1`` and ``u_bank2``, with branches of two buffers to every pin.
     - Partition pins at 242.5 to 264.1 ps against 280 ps, slice insertion 463.4 ps against
       595 ps and skew 79.0 ps against 100 ps, at SS (R19 own checks). Inside a partition
       195.7 ps and 19.0 ps against 250 and 40 ps (R18).
   * - The 512-bit eviction path gathers from four banks to the east edge.
     - Each bank sends 128-bit words from pins on its east edge. The east strip holds a 384-bit
       assembly register for each bank, the eviction buffer and tile-state SRAMs in one column at
       mid-height with their pins facing west, and the L2 registers along the east edge. Global
       routing overflowed at the eviction buffer's pins (142%) with that column 14 um from the
       partitions, so it stands 27 um east of them, and the east strip grew from 55 to about
       67 um (R8).
     - The routed top has no overflow and 0 router violations (R19). The partition's worst
       output, on ``evict_data``, has +153.4 ps at SS within its 500 ps budget (R18), and every
       output of the top, ``l2w_`` included, has at least +95.3 ps at SS (R19).
   * - The width split of the data array doubles the read-data pins into the blend path.
     - The four 256x64 macros of a bank stand in two columns of two, bits 63:0 west and 127:64
       east. The west column is mirrored so that both columns face the blend datapath between
       them. Work that does not depend on the destination moves to R, and SLVT is used only in
       the blend loop and other measured critical paths (DR-8).
     - The partition meets setup with +13.3 ps at SS, and its worst path lies inside the blend
       loop (``u_pipe.b_pixel`` to ``u_pipe.w_data``), so the read-data paths have more slack.
       It routes with 0 violations (R18). Its SLVT share is 25.17% against 28% (R19 own
       checks). The slacks rest on the SRAMs' typical views and are estimates.
   * - The ordering table's stall fans out to all four ports within the cycle in which the
       ordering check must complete.
     - Each port has a two-entry skid buffer, so ``blendN_ready`` comes from a flop and the stall
       never reaches a port in the same cycle. The check, the allocation and the bank grant are
       made in one cycle from the skid heads. The table sits at mid-height of the west strip,
       with each bank's arbiter beside that partition's west edge.
     - The top's worst setup path is this one, from the skid head of port 2 to the clock gate
       of bank 2's arbiter output register, with +32.0 ps at SS (R19). On the layout before the
       scan fix three ends of the table missed by up to 7.8 ps after routing and were mended by
       the routed ECO, and the final layout needed no setup ECO (R14).

Hand-off views
--------------

``make handoff`` builds both levels from the committed sources and collects their views in
``build/handoff/``, one folder a level. No view is committed. ``make handoff-check`` reads them
back as an integrator would, and its last run is R21.

.. list-table::
   :header-rows: 1

   * - view
     - ``ropc_bank/``
     - ``ropc_slice/``
   * - GDS, with the partitions merged into the top
     - ``ropc_bank.gds``
     - ``ropc_slice.gds``
   * - routed netlist and SPEF
     - ``ropc_bank.v``, ``ropc_bank.spef``
     - ``ropc_slice.v``, ``ropc_slice.spef``
   * - abstract (LEF) and timing views (Liberty)
     - ``ropc_bank.lef``, ``ropc_bank_{slow,fast,typical}.lib``
     - ``ropc_slice.lef``, ``ropc_slice_{slow,fast,typical}.lib``
   * - standalone constraints by mode and corner
     - ``ropc_bank.{func,shift}.{SS,FF}.sdc``
     - ``ropc_slice.{func,shift}.{SS,FF}.sdc``
   * - scan description
     - ``ropc_bank.scan``
     - ``ropc_slice.scan``

The timing views of each level are written from its routed layout with the final SPEF, one
corner a session, from the constraints without their driving cells. The slice's views are
written with the partition's views inside it. The SRAMs' views are typical-only, so every timing
figure that rests on them is an estimate. Writing the slice's model warns that exceptions with
``-through`` or ``-to`` are left out. The only such exceptions are the bounds on the
``clk``/``pclk`` crossings, which are not port arcs.

The constraints that sign-off reads (``constraints/`` in the repository) take their reference
registers from a helper of the sign-off command, so they read only where that is installed. The
standalone constraints need nothing but the netlist and the libraries. Each carries its port
delays as plain numbers counted from the clock edge at the port. A number is the budget plus the
clock arrival at the register nearest the mean arrival, late for ``-max`` and early for
``-min``, measured on the routed layout at that corner. The header of each file names that
register, the commit and the stage. The table gives the arrivals (early and late, with the mean
over the registers in brackets). Shift mode uses the same registers and arrivals.

.. list-table:: Clock latency assumed by the standalone constraints (R21 for 1.0, R25 for main)
   :header-rows: 1

   * - level
     - clock
     - SS
     - FF
   * - ``ropc_bank``, 1.0 and main
     - ``clk``
     - 177.4 and 211.6 ps (194.5)
     - 103.9 and 122.1 ps (113.0)
   * - ``ropc_slice``, 1.0
     - ``clk``
     - 337.6 and 396.4 ps (367.0)
     - 206.1 and 239.5 ps (222.8)
   * - ``ropc_slice``, 1.0
     - ``pclk``
     - 105.8 and 128.7 ps (117.2)
     - 66.7 and 76.8 ps (71.8)
   * - ``ropc_slice``, main
     - ``clk``
     - 322.1 and 379.7 ps (350.9)
     - 197.5 and 229.5 ps (213.5)
   * - ``ropc_slice``, main
     - ``pclk``
     - 114.1 and 133.0 ps (123.5)
     - 67.3 and 80.1 ps (73.7)

These arrivals come from the flow's SPEF, which is the one in the hand-off. Sign-off extracts its
own, so its figures differ by a few ps (the slice's mean arrival of ``clk`` at SS is 370.0 ps in
R19, against 367.0 ps here). In shift mode, the kit's clock gate cells carry a ``when`` condition
on which the timer stops the clock once ``SE`` is held at 1, which leaves every gated register
untimed. Sign-off times those registers. The hand-off scripts read a copy of the sequential
libraries without that condition, and an integrator who times shift must do the same.
