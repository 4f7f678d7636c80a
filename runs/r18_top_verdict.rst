R18: both levels rebuilt on a new machine, and the top's whole sign-off
=======================================================================

The machine was replaced between sessions, so the build folder started empty. At commit
``024f9c5`` the flow rebuilt both levels from RTL to GDS with ``make final-bank abstract-bank
final-slice eco-slice`` (NUM_CORES 8) in about 15 minutes. The DEF and netlist of each level
came out identical to those of R14 and R17, byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - R14 and R17
     - R18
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

Both levels then ran whole with ``--record`` and an empty pending list, the top at 10:54
(``signoff run signoff/ropc_slice.toml -j 8 --record``) and the bank two seconds later beside it
(``-j 6``). The sign-off command here is version 1.6d.

The bank
--------

The bank ended in SIGNOFF PASS with 28 checks passed, and rewrote runs/signoff.csv with the same
18 figures as R15, to the last digit (setup +13.3 ps SS, hold +7.0 ps FF, IR drop 0.41%, die
10,911 um2)::

    SIGNOFF PASS ropc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top
-------

The top's run ended in SIGNOFF FAIL after 4 hours 18 minutes, at 15:12. Every check that
finished passed, and the five that failed did so for two causes in the way the run was made, not
in the design::

    ERROR sdc          0 of 1 items passed, 15472 s
            error run: openroad had not finished after 240 minutes (patience = 3 triples every time-out)
    ERROR exceptions   0 of 1 items passed, 15472 s
    ERROR clocks       0 of 1 items passed, 15472 s
    ERROR constrained  0 of 1 items passed, 15472 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ropc_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL ropc_slice (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, levels

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, electrical and
goals.

* The timing audit, which the sdc, clocks, exceptions and constrained checks read, ran on one
  thread for each mode from 11:12. Its first walk over the ports ended at about 13:30, and at the
  time-out (15:12, 240 minutes after it started) the second walk had reached 1,087 of the 1,961
  ports in mode func, at about 11 ports a minute. It would have needed about 80 minutes more, so
  the audit takes about 320 minutes on this top. The configuration gave patience 4, and the
  time-out message names 3; why the two differ is not known here. Patience is now 8
  (``08697c4``), and the four checks stand in signoff/pending until a run decides them.
* The levels check found no run of the bank, although the bank's report had been written at
  11:27, hours before the top's run ended. So the check seems to look for it when the top's run
  starts, and then the bank's run had just begun and emptied its folder. Once the bank's run had
  ended, ``--only levels`` passed, with the report found by itself and with it named under the
  bank's macro (``report``, added in ``08697c4``). ``make signoff`` runs the bank first, so only
  a run started by hand beside the bank's can meet this.

Figures of the top (recorded in runs/signoff.csv from this run, although its verdict is FAIL;
they come from checks that passed):

.. list-table::
   :header-rows: 1

   * - figure
     - R16
     - R18
   * - setup slack, func, SS
     - +32.0 ps
     - +32.0 ps
   * - hold slack, FF
     - +8.7 ps
     - +8.7 ps
   * - setup slack, shift, SS
     - +771 ps
     - +771 ps
   * - IR drop, VDD and VSS (limit 2.0%)
     - 1.72% and 1.25%
     - 0.85% and 0.79%
   * - DRC and router violations
     - 0
     - 0
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The top's IR drop reads half of R16's on the same layout and bench, both at the east strip's mode
store SRAM. The command's version in R16 was not recorded, so the cause is not known; both
figures are within the top's 2.0%. (R19 found the cause: this run counted the four banks at no power,
because the bank's run had emptied its report folder; with the banks counted the drop is 1.72%
and 1.25% again, and the top's power 171.45 mW instead of 33.37 mW.)

DRC runs on windows that the command draws: 194 of the die's 968 in each run. Two more runs
with other draws (``--only drc --seed 2`` and ``--seed 3``) also passed with no violation.
Whether the draws overlap was not measured.

Own checks
----------

The own checks ran on this run's netlists and SPEF (``make flat-timing slice-clock
floorplan-figures slvt-bank slvt-slice scan-shift-bank scan-shift-slice xcheck-netlists``, then
``make ir-sum`` once the top's report was written). Every one passed, and every figure but the
summed IR drop equals R16's:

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
   * - scan shift and four-state reset
     - every chain of both levels, 0 wrong, 0 unknown
     - 0
   * - summed IR drop
     - VDD 0.41% + 0.85% = 1.26%, VSS 0.38% + 0.79% = 1.17%
     - 3%

Surviving mutants
-----------------

R16 left one control mutant of the top alive that a test could reach: one term of the ordering
table's decrement stuck at 0 (bank 3's retire into entry 17), which R4 had put down to the 18
entries in flight that no run reached. The new slice run ``full_table`` (commit ``e2bb387``)
makes all 128 lines resident with cold misses of CLEAR tiles, then streams 384 quads from each
port over its own quarter of the lines, moving to the next bank with every quad, so that more
tiles are in flight than the table's 32 entries. It checks MISSES, HITS and QUADS, ends with a
Flush that must finish within 400 STATUS reads, and compares every tile in L2 with the
reference model. It takes 1,536 quads in 433 cycles (the full table stalls new tiles) and 3,367
cycles in all. The mutant now fails it (STATUS never shows idle, and the tiles are not written
back). A scratch copy of the table that dropped the decrement of one chosen entry and bank
failed the run for each of the 128 pairs, and a scratch counter on the table saw all 32 entries
in use at once and every entry retired by every bank at least 12 times. Neither is committed,
and the bench itself does not check that the table ran full, so a later change to the retire
timing would need the counter again.

With the run, the slice bench has 12 runs, coverage stays at 100% of lines and branches, and the
mutant check catches 29 of 30 mutants and 19 of 20 in control logic (``signoff run
signoff/ropc_slice.toml -j 3 --only lock,design,bench,coverage,mutants`` at ``e2bb387``, about
21 minutes). A CI trial (``.ci/run``, empty HOME, clean clone of ``e2bb387``) passed 8 of 8
steps. The top's whole run above was made at ``024f9c5``, before the run was added, so its
mutant figures are those without it.

The three other survivors are believed to change no output. This is reasoning backed by output
traces, not a test: each mutant was simulated in every run of its level's bench with every
output of the level recorded at every clock edge, and the traces equalled the unmutated
design's. These trace runs were scratch work and are not committed. The same comparison did
tell apart a stronger variant of the second one, below.

* Top, port 3's skid, ``second_valid`` stuck at 1 in the head's load enable. The head then also
  loads in the cycle in which it empties with nothing behind it. The valid flags and
  ``in_ready`` do not depend on the load enable, the next accepted quad overwrites the head
  before it is valid again, and every reader of the head is qualified by its valid flag. A
  model check of the skid alone (k-induction) found ``in_ready``, ``head_valid`` and the head's
  data while valid equal to the mutant's (a scratch proof, not committed).
* Top, bank 1's eviction assembly, the mode loaded every cycle instead of with the first word.
  The bank changes its eviction mode only with a new word, and one write-back carries one mode
  on all its words. The bank starts the next write-back only when the credit of the previous
  one's last plane is back, which the top returns only after it has taken the mode into the
  eviction buffer. Loading the tile and plane fields every cycle as well would not be harmless,
  and such a copy failed 11 of the 12 slice runs.
* Bank, the chip enable of one data SRAM (half 1, low word) stuck at 1. The SRAM then reads in
  idle cycles. Writes still need the write enable, and read data are used only in the cycle
  after a read that the design makes itself, so no sampled word changes. It costs power only.

Open
----

* A whole run of the top that decides sdc, clocks, exceptions and constrained, with patience 8
  and after the bank's run has ended. It needs about five and a half hours here.
* ``make signoff`` through the top's verdict and the own checks has not run in one go.
