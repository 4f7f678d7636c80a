R13: the project's own checks on the final layouts
==================================================

The own checks ran on the netlists of the bank (R10) and the top (R11) with
``make flat-timing slice-clock floorplan-figures``, at commit
``2b11a0f``. The top's netlist and SPEF were those that the sign-off run of R11 wrote; the bank's
netlist was R10's and its SPEF the flow's own extraction of the same layout (ASAP7 has one set of
RC rules, so one SPEF serves every corner, as in sign-off).

Flat timing across both levels, with each partition copy's SPEF read under its instance:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, SS
     - +7.2
     - +26.6
   * - func, FF
     - +246.9
     - +6.7
   * - shift, SS
     - +755.4
     - +26.6

Shift mode at FF and the slice clock check on these layouts were still running when this record
was written; their results are not part of it. On the layouts of R8 the slice clock check gave an
insertion delay of 464 ps and a skew of 39 ps across the slice, and partition pins at 245 to
254 ps.

Summed IR drop, read from the two runs' IR reports by hand (``scripts/ir_sum.py`` needs the top's
report.json, which R11 had not written yet), partition R10 plus top R11, limit 3% a rail: VDD 0.41% + 1.72% = 2.13%, VSS
0.38% + 1.25% = 1.63%, both within the limit. The earlier miss (R8, 5.33% on VDD) is closed.
