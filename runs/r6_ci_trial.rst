R6: CI on a clean clone
=======================

``make ci`` was run in a fresh clone of commit ``f6946f2`` with an empty HOME, as CI runs it.
It took 18 minutes 38 seconds with 6 cores for the sign-off command.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - bank testbench, mutants
     - bench passed; mutants did not run: the simulator's generated makefile raced on its
       precompiled header (``PCH files were found, but they were invalid``)
   * - slice testbench, mutants
     - bench passed; mutants 21 of 30, failed (before the tests of R4)
   * - bank flow, equivalence, floorplan and placement checks with their bad cases
     - failed on the withdrawn-shape check, which found the name in CI's own log of the kit set-up
   * - SLVT share, four-state reset check, scan shift
     - passed: 25.17% SLVT, 8 chains of at most 311 flops
   * - early checks
     - PARTIAL on both levels, every judged item passed

Fixes: the withdrawn-shape check now skips logs and nested build folders and also searches the
kit copy, and the kit set-up is seen to stop on a platform that still names the shape
(``make kit-bad``). A CI step that fails on the simulator's header race runs once more and says
so; the check itself is unchanged.

Figures of this run: bank 26,266 cells after synthesis (2,484 registers), 29,866 after placement,
utilization 54.6%, WNS +26.3 ps, TNS 0, hold +3.2 ps at FF, and the placed netlist proved equal
to the RTL. Top synthesis: 32,078 cells, 9,255 registers.
