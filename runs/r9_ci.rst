R9: CI on a clean clone after the back end
==========================================

``bash .ci/run`` ran in a fresh clone of commit ``6737cca`` with an empty HOME, as CI runs it,
package installs included. It took 23 minutes 39 seconds and ended ``8 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - bank: lock, design, bench, coverage, mutants
     - 363 s
     - pass
   * - slice: lock, design, bench, coverage, mutants
     - 463 s
     - pass
   * - bank flow through placement, equivalence, floorplan and placement checks, bad cases
     - 219 s
     - pass
   * - SLVT share, four-state check, scan shift, with bad cases
     - 13 s
     - pass, 25.17% SLVT, 8 chains of at most 311 flops
   * - early checks, bank (placed DEF) and slice (synthesized netlist, routed bank views)
     - 354 s
     - pass (PARTIAL, every judged item passed)

The benches printed the same figures as before: 1 quad a cycle and latency 4 in the bank's
workload, 0.25 expanded quads a cycle, and 4 quads a cycle in the slice's workload. No step
needed the retry for the simulator's header race.
