Runs
====

One row for each run that decided something. Figures at SS are for mode func, with 5% derate and
30 ps setup uncertainty; hold is at FF. Placement figures use ideal clocks and the flow's estimate
of the wires, so they are estimates, and so is every figure that rests on the SRAMs' typical-only
views. The commit is the one whose files the run used; a run made on files that were not yet
committed says so.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - R1
     - bank
     - before ``270b946``
     - global placement and repair
     - +26.3
     - 0
     - +3.2
     - not routed
     - not routed
     - 29,866 cells, 3,936 um2 of cells in 7,214 um2 (54.6%)
     - `r1_bank_placement.rst`_
   * - R2
     - top
     - before ``4045035``
     - global placement and repair
     - -17.0
     - -17.0
     - +0.6
     - not routed
     - not routed
     - 39,546 cells, die 216 x 432 um
     - `r2_top_placement.rst`_
   * - R3
     - bank
     - ``f6946f2``
     - bench at ``BLEND_PIXELS = 2``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r3_blend_pixels2.rst`_
   * - R4
     - both
     - ``483bc1f`` to ``5ca7488``
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r4_mutants.rst`_
   * - R5
     - bank
     - ``67f8a9d`` with a trial change
     - synthesis
     - +1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,919 cells
     - `r5_blend_tree.rst`_
   * - R6
     - bank
     - ``f6946f2``
     - CI: synthesis, global placement, equivalence
     - +26.3
     - 0
     - +3.2
     - not routed
     - not routed
     - 26,266 cells synthesized, 29,866 placed, 54.6%
     - `r6_ci_trial.rst`_
   * - R7
     - bank
     - ``4045035`` RTL, ``dd9de79`` scripts
     - whole sign-off
     - +14.3
     - 0
     - +4.2
     - 5 edges over reduced capacity, free tracks left
     - 0
     - 26,253 logic cells, die 10,911 um2
     - `r7_bank_signoff.rst`_
   * - R8
     - top
     - ``dd9de79``
     - sign-off, stopped after gate simulation
     - +3.6
     - 0
     - +9.7
     - none after moving the SRAM column
     - 0
     - 52,458 logic cells, die 93,312 um2
     - `r8_top_signoff.rst`_
   * - R9
     - both
     - ``6737cca``
     - CI: functions, bank placement, early checks
     - +26.3 (bank placed)
     - 0
     - +3.2
     - not routed in CI
     - not routed in CI
     - as R6
     - `r9_ci.rst`_
   * - R10
     - bank
     - ``e642069``
     - whole sign-off, recorded
     - +13.3
     - 0
     - +7.0
     - edges over reduced capacity only, free tracks left
     - 0
     - 26,253 logic cells, die 10,911 um2
     - `r10_bank_record.rst`_
   * - R11
     - top
     - ``2b11a0f``
     - whole sign-off after the hold ECO, recorded
     - +12.5
     - 0
     - +9.6
     - 69 edges over reduced capacity, free tracks left
     - 0
     - 49,223 placed cells, die 93,312 um2
     - `r11_top_final.rst`_
   * - R12
     - bank
     - ``2b11a0f``
     - whole sign-off, clean pending list: SIGNOFF PASS
     - +13.3
     - 0
     - +7.0
     - as R10
     - as R10
     - as R10
     - `r12_bank_final.rst`_
   * - R13
     - both
     - ``2b11a0f``
     - own checks on the final layouts
     - +7.2 (flat)
     - 0
     - +6.7 (flat)
     - n/a
     - n/a
     - n/a
     - `r13_own_checks.rst`_

   * - R14
     - both
     - ``d110bf5`` to ``0516671``
     - second review's cases, benches, the top rebuilt to GDS with a clock trunk
     - +19.1 (flow)
     - 0
     - +9.9 (flow, FF)
     - n/a
     - 0
     - 32,363 cells after synthesis
     - `r14_second_review.rst`_
   * - R15
     - bank
     - ``9079fac``
     - whole sign-off with the extended bench, recorded: SIGNOFF PASS
     - +13.3
     - 0
     - +7.0
     - as R10
     - as R10
     - as R10
     - `r15_bank_bench.rst`_
   * - R16
     - top
     - ``0516671``
     - whole sign-off, recorded; every finished check passed, the timing audit unfinished at the stop
     - +32.0
     - 0
     - +8.7
     - 0 overflow
     - 0
     - 180,487 components with fill, die 93,312 um2
     - `r16_top_signoff.rst`_
   * - R17
     - both
     - ``02406bb``
     - ``make signoff`` from a clean clone: GDS and the bank's SIGNOFF PASS
     - as R15, R16
     - as R15, R16
     - as R15, R16
     - n/a
     - n/a
     - layouts identical to R14's
     - `r17_clean_signoff.rst`_
   * - R18
     - both
     - ``024f9c5``, ``e2bb387``
     - rebuilt on a new machine, layouts identical; bank SIGNOFF PASS; top SIGNOFF FAIL, 24 checks passed, the timing audit timed out at 240 minutes
     - +32.0
     - 0
     - +8.7
     - 0 overflow
     - 0
     - die 93,312 um2, IR 0.85% at the top, with the banks' power left out (R19)
     - `r18_top_verdict.rst`_

   * - R19
     - top
     - ``9f3cbbb``
     - whole top run after the bank's; every item passed, SIGNOFF FAIL only on four pending rows that nothing failed under
     - +32.0
     - 0
     - +8.7
     - 0 overflow
     - 0
     - die 93,312 um2, IR 1.72% at the top, 171.45 mW
     - `r19_top_decided.rst`_
   * - R20
     - both
     - ``c1389ac``
     - ``make signoff`` in one go from a clean clone, no other sign-off run beside it; SIGNOFF PASS on the bank and the top, every own check passed (390 min)
     - bank +13.3, top +32.0
     - 0
     - bank +7.0, top +8.7
     - 0 overflow
     - 0
     - layouts rebuilt byte for byte; dies 10,910.97 and 93,312 um2 (goals met); IR 0.41% and 1.72%; 34.52 and 171.45 mW
     - `r20_release_signoff.rst`_
   * - R21
     - both
     - ``707ed46``
     - hand-off views built on R20's build and read back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - pins of every view agree; standalone SDC within 0.05 ps of the project SDC
     - `r21_handoff_views.rst`_
   * - R22
     - both
     - layout of ``c1389ac`` (R20's build), tables at ``fc21bb7``
     - cells by class and hold paths of release 1.0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top 5,837 hold cells (3,358 input ports, 1,759 shift paths, 480 SRAM pins), bank 1,510
     - `r22_hold_cells_baseline.rst`_
   * - R23
     - top
     - ``b5debae`` and ``eeab563`` (dev build)
     - fixes for the hold delay cells judged at the clock tree stage and global routing; kept one routed, ten of eleven layout checks of sign-off PASS, DRC not ended
     - +14.4 (sign-off, in part)
     - 0
     - +4.7 (sign-off, in part)
     - 0 overflow
     - not ended
     - top 4,109 hold cells (R20 5,837); slice skew 75.1 ps
     - `r23_hold_cells_fix.rst`_
   * - R24
     - both
     - ``eeab563``
     - ``make signoff`` on a clean clone, release run of 1.1; bank SIGNOFF PASS, top 23 checks PASS, stopped in the top's timing audit (no verdict)
     - bank +13.3, top +14.4
     - 0
     - bank +7.0, top +4.7
     - 0 overflow
     - 0
     - top 4,109 hold cells, 7,014.2 um2 of standard cells (R20 7,133.7); IR 1.72%; 171.44 mW (summed)
     - `r24_release_1_1.rst`_
   * - R25
     - both
     - RTL ``aa1c8db``, layout ``af54cf7``
     - four RTL repairs of the top with their tests; layout A (skew 110.5 ps, own check failed) and layout B (trunk changed); sign-off of both levels in separate steps
     - bank +13.3, top +5.7
     - 0
     - bank +7.0, top +3.1
     - 0 overflow
     - 0
     - top 4,348 hold cells, 6,984.5 um2 of standard cells; skew 89.4 ps (layout A 110.5); IR 1.72%; 171.51 mW
     - `r25_rtl_repairs.rst`_
   * - R26
     - both
     - ``4f57c98`` (layout files as ``af54cf7``)
     - ``make signoff`` on a clean clone of main: bank SIGNOFF PASS (29), top SIGNOFF PASS (30, record against R25 passed), every own check PASS, 60 minutes
     - bank +13.3, top +5.7
     - 0
     - bank +7.0, top +3.1
     - 0 overflow
     - 0
     - layout byte for byte R25's layout B; every figure equal to R25's
     - `r26_main_signoff.rst`_

.. _r1_bank_placement.rst: r1_bank_placement.rst
.. _r2_top_placement.rst: r2_top_placement.rst
.. _r3_blend_pixels2.rst: r3_blend_pixels2.rst
.. _r4_mutants.rst: r4_mutants.rst
.. _r5_blend_tree.rst: r5_blend_tree.rst
.. _r6_ci_trial.rst: r6_ci_trial.rst
.. _r7_bank_signoff.rst: r7_bank_signoff.rst
.. _r8_top_signoff.rst: r8_top_signoff.rst
.. _r9_ci.rst: r9_ci.rst
.. _r10_bank_record.rst: r10_bank_record.rst
.. _r11_top_final.rst: r11_top_final.rst
.. _r12_bank_final.rst: r12_bank_final.rst
.. _r13_own_checks.rst: r13_own_checks.rst
.. _r14_second_review.rst: r14_second_review.rst
.. _r15_bank_bench.rst: r15_bank_bench.rst
.. _r16_top_signoff.rst: r16_top_signoff.rst
.. _r17_clean_signoff.rst: r17_clean_signoff.rst
.. _r18_top_verdict.rst: r18_top_verdict.rst
.. _r19_top_decided.rst: r19_top_decided.rst
.. _r20_release_signoff.rst: r20_release_signoff.rst
.. _r21_handoff_views.rst: r21_handoff_views.rst
.. _r22_hold_cells_baseline.rst: r22_hold_cells_baseline.rst
.. _r23_hold_cells_fix.rst: r23_hold_cells_fix.rst
.. _r24_release_1_1.rst: r24_release_1_1.rst
.. _r25_rtl_repairs.rst: r25_rtl_repairs.rst
.. _r26_main_signoff.rst: r26_main_signoff.rst
