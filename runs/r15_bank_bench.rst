R15: the bank signed off again with the extended bench
======================================================

The bank bench gained the review's collision sequences (R14), so the bank ran whole again on
its unchanged layout, with ``--record`` (``signoff run signoff/ropc_bank.toml -j 4 --record``),
at commit ``9079fac``. Its RTL, netlist and layout are those of R10 and R12.

::

    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ropc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures are the same as R10's, to the last digit: setup +13.3 ps (SS), hold +7.0 ps
(FF), clock insertion 196 ps and skew 19 ps, IR drop 0.41%, 26,262 synthesized cells, die
10,911 um2. The bench still takes 5,184 cycles in its workload run. Coverage stays at 100% of
lines and branches, and the benches catch 29 of 30 mutants and all 20 in control logic.

The surviving mutant holds the chip enable of one data SRAM high. By reasoning, not by a test, it
changes no output: a read that it adds is never used, and a write still needs its write enable.
No test was written for it.
