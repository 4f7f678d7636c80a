R26: one make signoff of main from a clean clone
================================================

``make signoff`` ran once on a clean clone of main at ``4f57c98``, with ``build/`` a link to an
empty folder, so that every level was built from RTL to GDS (ECO stage included) before the
sign-off command judged the partition and then the top and the own checks ran. No option was
given: the top's ``record`` check compared the run with ``runs/signoff.csv`` (R25's recorded
figures) rather than writing it. The commit differs from R25's ``af54cf7`` and ``1c4eb22`` only in
documents and run records; no file that builds the layout or feeds a check changed.

Verdicts
--------

From ``build/ownchecks/logs/`` of the run::

    SIGNOFF PASS ropc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ropc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own check flat-timing: PASS
    own check slice-clock: PASS
    own check floorplan-figures: PASS
    own check ir-sum: PASS
    own check slvt-bank: PASS
    own check slvt-slice: PASS
    own check scan-shift-bank: PASS
    own check scan-shift-slice: PASS
    own check xcheck-netlists: PASS
    own check bench-assertions: PASS
    own check mutant-proofs: PASS
    SIGNOFF SUMMARY: PASS after 60 min, both levels and every own check

The top's ``record`` check passed (every main figure within 2% of R25's row), and the top gets one
check more than in R25, where ``--record`` wrote the file and left ``record`` not applicable.

Same layout as R25
------------------

The flow is repeatable at its pinned thread count. MD5 of the routed DEFs against R25's layout B:

.. list-table::
   :header-rows: 1

   * - layout
     - R26
     - R25 (layout B)
   * - partition, ``6_final.def``
     - ``6f73583764f7fc5e2c179cbe0daba974``
     - the same
   * - top after the ECO stage, ``eco/6_final.def``
     - ``83d504a7a8500371e55475f9690d6eef``
     - the same

Each figure that R25 recorded in ``runs/signoff.csv`` or gave in its own checks came out the same: top setup at SS +5.7 ps (``setup_slack_ns`` 0.00567),
hold at FF +3.1 ps (0.003059), bank +13.3 ps and +7.0 ps; top standard-cell area 6,984.5 um2;
slice power 171.51 mW, bank 34.52 mW; IR 1.72% at the top and 0.41% in the bank; coverage 100% of
lines and branches at both levels; mutants bank 29 of 30 and 20 of 20, slice 29 of 30 and 19 of
20. The own checks gave flat setup +5.7 ps at SS and hold +3.2 ps at FF (+27.9 ps at SS), slice
insertion 456.1 ps and skew 89.4 ps, partition pins 219.8 to 256.7 ps, summed IR 2.131% VDD and
1.627% VSS, SLVT 25.17% and 0.51%, 57 scan chains at the top with the longest 388 flops.

Times
-----

From the log files' times, start at 05:54:30 UTC:

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - minutes
   * - flow, both levels from RTL through the ECO stage
     - 05:58:00
     - 3.5
   * - sign-off command, partition
     - 06:09:49
     - 11.8
   * - sign-off command, top
     - 06:44:55
     - 35.1
   * - own checks
     - 06:54:36
     - 9.7

The run had the machine to itself until 06:44, when a CI trial of the same commit started beside
the own checks (``.ci/run`` with an empty HOME on another clean clone: 9 of 9 passed in 875 s).

A first attempt
---------------

A first attempt on a clean clone in a folder under ``/var/cache`` ended its partition sign-off in
SIGNOFF PASS with ``lock`` not applicable: the sign-off command looks for the specification's
locked files beside the project's folder, and there were none beside that clone. It was stopped
in the top's sign-off and is not used. R26 ran on a clone in the work folder, where ``lock``
passed at both levels.
