R16: the top's whole sign-off, unfinished at the stop
=====================================================

The top of R14 (commit ``0516671``, layout ``build/flow/ropc_slice/eco``) ran whole with
``--record`` (``signoff run signoff/ropc_slice.toml -j 8 --record``), after the bank's R15. The
pending list was empty.

Every check that finished passed. Four checks read the timing audit, which had not finished when
the session ended, so the run has no verdict and the top is not signed off::

    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed

Also passed: lock, size, placement, structure, design, grid, parasitics, electrical, corners,
power, macros, routing and coverage. Not finished: sdc, clocks, exceptions and constrained, which
wait for the audit, and levels, goals and record after them. No figure was recorded, so
runs/signoff.csv holds no row of the top.

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R16
   * - setup slack, func, SS
     - +12.5 ps
     - +32.0 ps
   * - hold slack, FF (func and shift)
     - +9.6 ps
     - +8.7 ps
   * - setup slack, shift, SS
     - +755 ps
     - +771 ps
   * - IR drop, VDD and VSS (limit 2.0%)
     - 1.72% and 1.25%
     - 1.72% and 1.25%
   * - coverage, lines and branches
     - passed
     - 100% and 100%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC and router violations
     - 0
     - 0 (194 of 968 windows, as the deck draws them)

Three slice mutants survive, each in a module that the review's change did not touch. No test
was written for them in this session, and what follows is reasoning, not a test.

* ``second_valid`` of port 3's skid stuck at 1 in the head's load enable. The head then also
  loads when it empties, but what it loads is marked invalid, so nothing is believed to change.
* The load condition of bank 1's eviction plane header stuck at 1. The header then loads every
  cycle, which changes nothing as long as the bank holds its eviction tile, plane and mode steady
  until the next plane starts, as it is believed to.
* One term of the ordering table's decrement stuck at 0, which loses the retires of one bank to
  one entry. The entry's count would never fall and the next Flush or Clear would hang, so no run
  can have used that entry from that bank. A run that cycles every entry through every bank
  would catch it.

The timing audit behind the sdc, clocks, exceptions and constrained checks runs on one thread
for each mode. On this top it walks every one of the 1,964 ports twice, once before and once
after the exceptions are applied, at about 6 to 10 input ports a minute. Its first walk took
from about 07:30 to 09:55, and at 10:04 its second walk had reached 84 ports, so the
run would have needed about two hours more. A whole run of the top therefore needs about five
hours on this machine, which the next session must plan for from its start.

Own checks on this layout (``make flat-timing slice-clock floorplan-figures slvt-bank
slvt-slice``), with the sign-off runs' netlists and SPEF. ``make ir-sum`` needs the top's
report.json, which the unfinished run had not written, so the two runs' IR reports were added
by hand:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - flat timing, func SS
     - setup +13.4 ps, hold +27.9 ps
     - 0
   * - flat timing, func FF
     - setup +263.8 ps, hold +8.7 ps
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
   * - SLVT share
     - bank 25.17%, top 2.03%
     - 28%
   * - summed IR drop, read by hand
     - VDD 0.41% + 1.72% = 2.13%, VSS 0.38% + 1.25% = 1.63%
     - 3%

The skew across the slice rose from 39 ps (R8) to 79 ps, of the 100 ps allowed. Two causes add:
the trunk reaches the partition pins about 25 ps after its aim, and the tree builder clocks the
port registers behind their gates up to 70 ps after the top's mean arrival (R14).
