R10: the rebuilt bank, recorded
===============================

The bank was rebuilt with the committed back-end scripts (the first routed bank, R7, predated a
change in the repair after the clock tree) and the sign-off command ran whole with ``--record``
(``signoff run signoff/ropc_bank.toml -j 5 --record``, 45 minutes with other runs beside it).
The scripts were those of ``e642069``.

Every check passed and the run wrote 18 figures to ``runs/signoff.csv``. The verdict was still
FAIL, because the pending list kept a row for ``record`` under which nothing failed any more::

    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            fail pending/*: nothing fails under the pending row ropc_bank:record: remove the row
    SIGNOFF FAIL ropc_bank (not signed off): 28 passed; failed: record

The row was removed and the bank run again without ``--record`` (R12).

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R10
   * - setup slack, func, SS (ps)
     - +14.3
     - +13.3
   * - hold slack, func, FF / SS (ps)
     - +4.2 / +16.2
     - +7.0 / +19.1
   * - insertion delay / skew (ps)
     - 196 / 16
     - 196 / 19
   * - IR drop
     - 0.54%
     - 0.41%
   * - power (mW)
     - 34.7
     - 34.5
   * - branches covered
     - 98.9%
     - 100%
