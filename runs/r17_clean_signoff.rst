R17: make signoff from a clean clone
====================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` ran in a fresh clone of commit ``02406bb``, with an
empty build folder, beside the runs of R15 and R16.

The flow rebuilt both levels from RTL to GDS in about ten minutes. The DEF and netlist of each
level came out identical to those of R14's build, byte for byte, and so did the top's synthesized
netlist. Only the GDS files differ, in the dates that their headers carry.

.. list-table::
   :header-rows: 1

   * - file
     - R14 build
     - clean clone
   * - bank ``6_final.def``
     - ``6f73583764f7``
     - ``6f73583764f7``
   * - top ``eco/6_final.def``
     - ``a6c99cf037ac``
     - ``a6c99cf037ac``
   * - top ``eco/6_final.v``
     - ``58883e76ca38``
     - ``58883e76ca38``
   * - top synthesized netlist
     - ``e7bf1d2b9d7c``
     - ``e7bf1d2b9d7c``

(first 12 hex digits of each file's MD5)

The bank's sign-off in the clone ended in SIGNOFF PASS with its record compared, 29 checks passed
and every recorded figure within its tolerance. The top's sign-off in the clone was stopped after
about 30 minutes, and the own checks after it did not run. Its inputs were the same as those of
R16, whose timing audit runs single-threaded for well over an hour on this top, and the two runs
side by side would not both have finished within the session. So ``make signoff`` has reached
GDS and the bank's verdict from a clean checkout, but not yet the top's verdict and the own
checks; these come from R16 and its own checks, on identical layouts.

A CI trial ran ``.ci/run`` in another fresh clone of ``02406bb`` with an empty HOME at the same
time: 8 steps passed and none failed, in about 24 minutes of steps (function-bank 369 s,
function-slice 514 s, flow-bank 196 s, early-slice 258 s and the rest).
