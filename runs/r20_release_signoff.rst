R20: make signoff in one go, SIGNOFF PASS on both levels
========================================================

``make signoff`` ran on a clean clone of commit ``c1389ac`` (the limits with the outline at RTL
freeze as a goal on die area), with ``build/`` linked to an empty folder under /var/cache. No
other sign-off or own-check run shared the machine with it; what did is listed below. The sign-off command is version
1.6d, the bank's patience is 3 and the top's 8, and no pending list exists::

    git clone main release && ln -s /var/cache/ropc-r20/build release/build
    cd release && make signoff

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to (UTC, 2026-12-20 to 21)
   * - flow, both levels from RTL to GDS (``final-bank abstract-bank final-slice eco-slice``)
     - 22:09
     - 22:28
   * - sign-off of ``ropc_bank``, ``-j 12``, 1,138 s
     - 22:28
     - 22:47
   * - sign-off of ``ropc_slice``, ``-j 12``, 18,811 s
     - 22:47
     - 03:51
   * - own checks
     - 03:51
     - 04:39

The flow rebuilt both layouts byte for byte: the bank's DEF and the top's ECO'd DEF have the
MD5 sums of R14 to R19 (``6f73583764f7...`` and ``a6c99cf037ac...``).

Beside the run went editing, short bench simulations on two cores, and from 22:38 to about 00:05
the single-threaded sessions that built and read back the hand-off views of R21 on the R19 build
folder. From 03:32 the bank's bench, coverage and mutant checks of the later commits ran on two
cores in another clone, as a trial of CI's changed steps.

The verdicts
------------

::

    SIGNOFF PASS ropc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ropc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF SUMMARY: PASS after 390 min, both levels and every own check

These are the first SIGNOFF PASS of the top and the first ``make signoff`` in one go. Both levels
pass the new goal on die area (10,910.97 um2 against 10,911, and 93,312 against 93,312) and the
record check (20 of 20 figures within 2% of runs/signoff.csv at each level), so the run was made
without ``--record``. The top's last four checks to end were those of the timing audit::

    PASS  exceptions   3 of 3 items passed, 18805 s
    PASS  clocks       16 of 16 items passed, 18807 s
    PASS  constrained  19 of 19 items passed, 18807 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 18811 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s

The func audit took about 304 minutes (22:47 to 03:51), against 239 in R19 on the same layout. It
walks the 1,961 ports twice, and both walks went at about 9 ports a minute over their first
thousand ports and up to 120 a minute over the rest. No other run was heavy beside it after 00:05,
and the cause of the slower walk was not found. At patience 8 it ended well inside its time-out.

Figures
-------

Every figure of both levels equals R18's (bank) and R19's (top).

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
   * - setup slack, func SS
     - +13.3 ps
     - +32.0 ps
   * - hold slack, FF
     - +7.0 ps
     - +8.7 ps
   * - setup slack, shift SS
     - +5,625.9 ps
     - +771.4 ps
   * - clock latency and skew, SS
     - 195.7 ps and 19.0 ps
     - 370.0 ps and 58.5 ps
   * - clock slew, port skew
     - 27.3 ps, 8.6 ps
     - 31.9 ps, 10.1 ps
   * - die area (goal)
     - 10,910.97 um2 (10,911)
     - 93,312 um2 (93,312)
   * - power at TT on the workload
     - 34.52 mW
     - 171.45 mW, 163.36 mW of it in macros (the banks at 34.52 mW each)
   * - IR drop, VDD
     - 0.41%
     - 1.72% (12.05 mV)
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - timed endpoints, exceptions
     - 10,904, 2 over 0 endpoints
     - 43,440, 18 over 336 endpoints
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100%

Own checks
----------

The own checks of ``c1389ac`` ran after both levels, one at a time, on the netlists, SPEF and
reports of this run. From 04:31 a CI trial of the later commits ran beside their last eight
minutes. Every one passed, with the figures of R19:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - flat timing, func SS and FF
     - setup +13.4 and +263.8 ps, hold +27.9 and +8.7 ps
     - 0
   * - flat timing, shift SS and FF
     - setup +771.4 and +893.2 ps, hold +27.9 and +8.7 ps
     - 0
   * - slice clock, SS
     - insertion 463.4 ps, skew 79.0 ps, partition pins 242.5 to 264.1 ps
     - 595 ps, 100 ps, 280 ps
   * - partition utilization and channels
     - 54.56% placed, 6.48 um channels
     - 54% within 1 point, 12 um
   * - summed IR drop
     - VDD 2.13%, VSS 1.63%
     - 3%
   * - SLVT share
     - bank 25.17%, top 2.03%
     - 28%
   * - scan shift
     - 8 bank chains (longest 311), 57 slice chains (longest 388), 0 wrong, 0 unknown
     - 
   * - four-state reset on the final netlists, mutant proofs
     - pass, all four proofs
     - 

The flat constraint check of ``c1389ac`` passed as well (port registers of clk within 35.3 ps of
the mean at SS); it was removed afterwards, in ``f4c1600``. Scan shift at ``c1389ac`` read the
top's netlist from before its routed ECO.

Commits after the run
---------------------

The run used ``c1389ac``. These came after it and change nothing that builds the layout (RTL,
constraints, the flow's settings and hooks, the tools' scripts):

* ``f4c1600`` removes the flat constraint check. Its checks (timer setup, port registers against
  the mean clock arrival, a reason on each exception) are the sign-off command's sdc,
  constrained, clocks and exceptions checks, which passed here.
* ``3183e01``, ``843ae45`` and ``a39b97b`` add the bench assertions and their bad cases, join
  them to the own checks and CI, and make scan shift read the netlists that sign-off judged.
* ``296c277`` adds the hand-off views (R21), and the commits after it change documents only.

On the later commits: a CI trial of ``296c277`` ran the bank's bench, coverage and mutant
checks with the new bench (all pass, 29 of 30 mutants caught), and the sign-off command's mutant
check still leaves the data SRAM enable mutant alive (``survivor 11 (all):
rtl/ropc_sram_256x64.sv:11: u_array.g_half[1].u_high.ce stuck at 1``), since its benches see
only the ports. ``make bench-assertions`` passed (12 runs of each bench) and ``make
bench-assertions-bad`` saw all nine runs of the six bad copies fail on their own assertions, the
first of them on exactly this mutant. Scan shift as ``a39b97b`` runs it, on the netlists that sign-off judged (the top's
after its routed ECO), passed on this run's build at 04:40: 65 chains (8 of the bank, 57 of the
slice, longest 388), 64 bits each, 0 wrong and 0 unknown.
