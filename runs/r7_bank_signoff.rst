R7: bank back end and the first whole sign-off
==============================================

The bank went through the clock tree, routing, fill and GDS, and the sign-off command ran whole
on it (``signoff run signoff/ropc_bank.toml``, 30 minutes at 8 cores). The RTL was that of
``4045035``, and the back-end scripts those committed in ``dd9de79``.

Every check passed but ``record``, which needs a row in ``runs/signoff.csv`` that only a recorded
run writes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: 13398 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL ropc_bank (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +14.3
     - +230
     - +283
   * - hold slack, func (ps)
     - +16.2
     - +7.2
     - +4.2

Insertion delay 196 ps (budget 250), skew 16 ps (budget 40), port skew 6.8 ps, clock slew 28.6
ps. IR drop 0.54% on VDD (limit 1.0%), power 34.7 mW of which 23.3 mW is the SRAMs' stated 3 mW
each and their Liberty. Coverage 100% of lines and 98.9% of branches. 26,253 logic cells, 31,937
placed with taps and fill, 2,484 registers, die 114.8 x 95.0 um.

Two causes were found on the way. The tree first started from the flow's ``3_place.odb``, which
is the database before our repair after placement, and lost 170 ps; the back end now starts from
the repaired database. The first partition views had no wire parasitics, since the router's
extraction does not feed the timer; the views now read the final SPEF.

Not checked here: flat timing across the levels, which the project's own script does.
