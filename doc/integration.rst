Songlark-ROPC integration notes
===============================

These notes are for the team that places the slice in the GPU. The slice is one
hard macro, ``ropc_slice``, with the four bank partitions inside it. A GPU
carries 16 copies, one beside each L2 slice. Ports and registers are described
in the Songlark-ROPC interface document, and the behaviour in the Songlark-ROPC
specification.

Clocks and resets
-----------------

``clk`` is the core clock at 1.0 GHz and enters at the southwest corner of the
macro, where it should meet the GPU clock spine. ``pclk`` is the APB clock at
100 MHz and is asynchronous to ``clk``. Both must run in scan shift, at 100 MHz.

``rst_n`` and ``presetn`` are asynchronous, active low, and may be asserted and
released at any time, each without the other. Inside the slice each passes a
two-flop synchronizer, so a reset takes effect within three edges of its own
clock. The three L2 channels belong to the core reset on both sides: the L2
partner must reset its channel state (credit counts, read ids, returns in
flight) with the same ``rst_n``. After ``rst_n`` is released the slice clears
all 16K tile modes, which holds every ``blendN_ready`` low for 256 cycles. APB
accesses made while the core is in reset, or in the first 64 core cycles after
it, end with PSLVERR and have no effect.

Credits after reset are four L2 write credits and four L2 read-request credits
held by the slice, and one read-data credit held by the L2 partner.

Timing budgets
--------------

The budgets below are counted from the mean clock arrival at the registers
that the ports meet, as the slice's constraints state them. Every port is
assumed to be driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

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

Scan
----

The slice has 57 scan chains, all shifted with ``scan_en`` high at 100 MHz.
``scan_in[8b+7:8b]`` and ``scan_out[8b+7:8b]`` are the eight chains of bank
``b``, ``scan_in[55:32]`` are the top's core chains and ``scan_in[56]`` the one
chain on ``pclk``. No chain holds more than 500 flops. The scan flops of ASAP7
have only an inverted output, so a chain may invert its data: the tester must
take the polarity from the chain list that the flow writes beside the netlist.

Power
-----

The slice takes its supplies from straps on M8 and M9, and routes signals on M1
to M7. The static IR drop budget is 3% of the supply in all, of which 2.0% is
spent in the top and 1.0% inside a partition. The GPU grid must bring the
supplies to the slice's M9 straps with a drop that the GPU's own budget covers.

Hand-off views
--------------

``make handoff`` builds both levels from the committed sources and collects their views in
``build/handoff/``. No view is committed.

.. list-table::
   :header-rows: 1

   * - view
     - partition (``ropc_bank/``)
     - top (``ropc_slice/``)
   * - GDS, with the partitions merged into the top
     - ``ropc_bank.gds``
     - ``ropc_slice.gds``
   * - routed netlist and SPEF
     - ``ropc_bank.v``, ``ropc_bank.spef``
     - ``ropc_slice.v``, ``ropc_slice.spef``
   * - abstract (LEF) and timing views (Liberty, one corner a session)
     - ``ropc_bank.lef``, ``ropc_bank_{slow,fast,typical}.lib``
     - not built
   * - constraints by mode
     - ``constraints/ropc_bank.{func,shift}.sdc``
     - ``constraints/ropc_slice.{func,shift}.sdc``

The partition's timing views come from the routed partition with its final SPEF, written from
the constraints without their driving cells. The SRAMs' views are typical-only, so every timing
figure that rests on them is an estimate. The slice has no abstract of its own yet, so the GPU
must read its netlist and SPEF for timing.
