R21: hand-off views built and read back
=======================================

The hand-off views were built at ``707ed46`` on R20's build, whose layouts are the ones signed
off, and read once as an integrator reads them. The flow's stages were marked up to date, and
their inputs are unchanged since ``c1389ac``. It ran on 2026-12-21 after R20 had ended, beside
the last minutes of a CI trial::

    cd release && git pull   # 707ed46
    make -j 3 -o final-bank -o abstract-bank -o final-slice -o eco-slice handoff   # 10 min
    make -j 4 handoff-check                                                        # 7 min
    make handoff-check-bad                                                         # 2 min

Every view header names ``707ed46``. The same targets had run before, one thread at a time, on
the R19 build folder with the scripts before they were committed (22:38 to about 00:05 on
2026-12-20, beside R20), and gave the same views and the same figures as below, except for the
commit in the headers.

Views
-----

.. list-table:: Sizes in bytes
   :header-rows: 1

   * - view
     - ``ropc_bank``
     - ``ropc_slice``
   * - GDS
     - 36,350,012
     - 121,756,094
   * - SPEF
     - 31,988,509
     - 95,208,638
   * - netlist
     - 3,415,364
     - 5,806,465
   * - LEF
     - 87,367
     - 308,864
   * - Liberty, slow, fast and typical
     - 1.49, 1.50 and 1.50 MB
     - 5.25, 5.19 and 5.28 MB
   * - standalone SDC, func and shift (each corner)
     - 2,657 and 2,426
     - about 8,560 and 7,820
   * - scan description
     - 141,017
     - 1,354,452

Writing the slice's timing model warned once a corner that exceptions with ``-through`` or
``-to`` are left out. The slice's only such exceptions bound the ``clk``/``pclk`` crossings,
which are not port arcs.

Read-back
---------

Pins of the LEF, the three Liberty views, the netlist and the GDS (KLayout for the GDS labels,
OpenROAD for the rest)::

    handoff_views: ropc_bank 114.804 x 95.040 um; 551 netlist ports, 551 LEF signal pins and 2 supply pins, 551 slow, 551 fast, 551 typical Liberty pins, 551 GDS signal pins (551 on M4)
    handoff_views: PASS, ropc_bank: names, directions, layers and pin shapes agree
    handoff_views: ropc_slice 216.000 x 432.000 um; 1964 netlist ports, 1964 LEF signal pins and 2 supply pins, 1964 slow, 1964 fast, 1964 typical Liberty pins, 1964 GDS signal pins (199 on M5, 1765 on M4)
    handoff_views: PASS, ropc_slice: names, directions, layers and pin shapes agree

Each standalone SDC on the hand-off netlist and SPEF, against the project SDC read the way
sign-off reads it: no SDC warning and no line from check_setup in any of the 16 sessions, and the
worst slacks agree within 0.05 ps (limit 1 ps)::

    handoff_timing: ropc_slice func SS project: 0 SDC warnings, 0 check_setup lines; setup 25.12, hold 27.81, input_setup 90.20, input_hold 30.01, output_setup 112.22, output_hold 114.93
    handoff_timing: ropc_slice func SS standalone: 0 SDC warnings, 0 check_setup lines; setup 25.12, hold 27.81, input_setup 90.18, input_hold 30.05, output_setup 112.23, output_hold 114.90
    handoff_timing: ropc_slice func FF project: 0 SDC warnings, 0 check_setup lines; setup 278.08, hold 9.86, input_setup 281.71, input_hold 12.88, output_setup 278.08, output_hold 51.82
    handoff_timing: ropc_slice func FF standalone: 0 SDC warnings, 0 check_setup lines; setup 278.13, hold 9.86, input_setup 281.66, input_hold 12.86, output_setup 278.13, output_hold 51.86

.. list-table:: Worst slack in ps, project SDC and standalone SDC
   :header-rows: 1

   * - level, mode, corner
     - setup
     - hold
     - largest difference of six figures
   * - ``ropc_bank`` func SS
     - 7.13 and 7.13
     - 20.21 and 20.18
     - 0.03
   * - ``ropc_bank`` func FF
     - 280.17 and 280.19
     - 7.64 and 7.62
     - 0.03
   * - ``ropc_bank`` shift SS
     - 5625.36 and 5625.35
     - 20.21 and 20.18
     - 0.03
   * - ``ropc_bank`` shift FF
     - 5780.17 and 5780.19
     - 7.64 and 7.62
     - 0.03
   * - ``ropc_slice`` func SS
     - 25.12 and 25.12
     - 27.81 and 27.81
     - 0.03
   * - ``ropc_slice`` func FF
     - 278.08 and 278.13
     - 9.86 and 9.86
     - 0.05
   * - ``ropc_slice`` shift SS
     - 767.15 and 767.15
     - 27.81 and 27.81
     - 0.03
   * - ``ropc_slice`` shift FF
     - 891.54 and 891.54
     - 9.86 and 9.86
     - 0.05

These figures come from the flow's SPEF, which is the one in the hand-off, so they differ from
sign-off's by a few ps (the slice's setup is +32.0 ps at SS in R19 with sign-off's own
extraction). The worst paths overall lie inside the blocks, so the port figures are the ones that
test the written delays. The clock arrivals that the standalone files assume are in the
integration notes (Hand-off views).

``make handoff-check-bad`` altered the bank's views: its functional SS constraints with
``ctl_clear`` renamed and the first input delay 50 ps later, and its LEF with ``ctl_flush``
renamed and ``ctl_hit`` moved by 48 nm. Both readers failed, as they must::

    handoff_timing: FAIL, ropc_bank func SS standalone input_setup slack 75.35 ps against 125.36 with the project SDC
    handoff_views: signal pins: 1 of the netlist ports are not in the LEF pins, such as ctl_flush
    handoff_views: ctl_hit lies on M4 at {0.000 92.448 0.084 92.472} in the GDS, which no LEF shape matches

Scan description
----------------

The bank has 8 chains of 2,484 scan flops and the slice 57 chains of 19,322, with no lockup
latch. Each chain's length and inversion agree with the trace of the scan shift check (bank chain
0 has 311 flops, slice chain 56 has 88). The scan description is traced from the top's ECO'd
layout, and the scan shift check of R19 read the top's netlist from before the routed ECO; since
``a39b97b`` that check reads the netlists that sign-off judged.

What was not done
-----------------

* The timing arcs of the slice's Liberty were not compared with the netlist, only its pins.
* The read-back used only OpenROAD and KLayout.
