R19: the top's whole sign-off decides every check
=================================================

The top of R18 (commit ``9f3cbbb``, the same build folder, so the layout of R14) ran whole again
with ``--record``, this time after the bank's R18 run had ended and with patience 8::

    signoff run signoff/ropc_slice.toml -j 8 --record --out build/signoff/ropc_slice.full

It started at 16:33 and ended at 20:48 (15,239 s). The bank was not run again: its R18 report
(SIGNOFF PASS) was in place, and the levels check read it. The sign-off command is version 1.6d.

The verdict
-----------

Every item of every check passed, except the four pending rows that the run was told to expect::

    FAIL  exceptions   3 of 4 items passed, 15236 s
            fail pending/*: nothing fails under the pending row ropc_slice:exceptions: remove the row
    FAIL  clocks       16 of 17 items passed, 15236 s
            fail pending/*: nothing fails under the pending row ropc_slice:clocks: remove the row
    FAIL  constrained  19 of 20 items passed, 15236 s
            fail pending/*: nothing fails under the pending row ropc_slice:constrained: remove the row
    FAIL  sdc          21 of 22 items passed, 15239 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL ropc_slice (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

So the top is still not signed off, but no check found a fault in the design or its constraints.
The rows were added in ``08697c4`` after R18's time-out, and the command reads the pending list
when a run starts, so only a further whole run with the list removed can end in SIGNOFF PASS.
signoff/pending is now removed.

The timing audit of mode func ran from 16:48 to about 20:47, 239 minutes, and the one of mode
shift ended a few minutes earlier. R18's audit was stopped at 240 minutes with patience 4, and
its message named patience 3. This one finished a minute short of that mark, so whether patience 8
lifts the time-out is still not known. Two of the own checks below ran beside it for about an
hour in all, which may have slowed it. The next whole run of the top should run alone.

What the audit checks found:

.. list-table::
   :header-rows: 1

   * - check
     - items
     - result
   * - sdc
     - read, no help, derates, period, uncertainty, port delays, drivers and loads in both modes at 3 corners; target periods
     - all pass; clk 1 ns, pclk 10 ns
   * - clocks
     - built tree (9,394 clock pins), clock-pin slew at TT, port registers against the mean arrival at every corner
     - slew 31.9 ps (limit 60); port skew 10.1 ps at SS over 2,442 port registers of clk (limit 50), 1.2 ps over 83 of pclk (limit 500)
   * - constrained
     - Liberty views, port delays, clocked registers, unconstrained endpoints, loops, generated clocks, crossings, asynchronous inputs
     - all pass; 43,440 timed endpoints; ``rst_n`` and ``presetn`` are timed by set_max_delay alone
   * - exceptions
     - a reason for each, each matches a path, no blanket
     - 18 exceptions over 336 endpoints, longest set_max_delay 11 ns

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R18
     - R19
   * - setup slack, func, SS
     - +32.0 ps
     - +32.0 ps
   * - hold slack, FF
     - +8.7 ps
     - +8.7 ps
   * - clock latency and skew, SS
     - not reached
     - 370 ps and 58.5 ps
   * - power at TT on the workload
     - 33.37 mW
     - 171.45 mW
   * - of it, macros
     - 25.28 mW
     - 163.36 mW
   * - IR drop, VDD and VSS (limit 2.0%)
     - 0.85% and 0.79%
     - 1.72% and 1.25%
   * - DRC and router violations
     - 0
     - 0
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

R18's lower power and IR drop are explained. Its macro power is 4 x 34.52 mW smaller than
R19's, exactly the four banks at the power of their own run, so R18 counted the banks at nothing.
The bank's run, started beside it, had emptied its folder when the top's power check looked
for its report. R19 reads the same 1.72% and 1.25% as R11 and R16, and runs/signoff.csv now
holds R19's power figure. The control draw of the mutant check catches 19 of 20, one more than
R18, through the ``full_table`` run of ``e2bb387``.

Own checks
----------

The own checks ran on this run's netlists and SPEF while the audit was still running (``make
flat-timing slice-clock floorplan-figures slvt-bank slvt-slice scan-shift-bank scan-shift-slice
xcheck-netlists``, then ``make ir-sum`` on the finished report). Every one passed, with the figures
of R18 except the summed IR drop:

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
     - VDD 0.41% + 1.72% = 2.13%, VSS 0.38% + 1.25% = 1.63%
     - 3%

Two own checks are new (``96a7b8f`` and the commit after it), and both ran on files that were
not yet committed when the figures below were taken; the committed files are the same.

``make constraint-check`` reads the two levels flat, as flat timing does, in both modes at SS and
FF. It fails on any line that check_setup prints, on a register that a port reaches through logic
alone and that is clocked more than 5% of its clock's period from the clock's mean arrival, and
on an exception without a comment or a false path that names no point. It takes minutes where the
command's audit takes four hours. Every run passed: check_setup printed nothing, and the farthest
port register of clk lay 35.3 ps from the mean at SS and 28.5 ps at FF (pclk 2.1 and 1.2 ps).
Its mean is taken over every flop of the slice, the partitions' included, at 420.7 ps at SS, and
its port registers include those that the scan inputs reach, so it reads more than the command's
10.1 ps, which counts from the mean of the top's own flops. ``make constraint-check-bad`` fails
on all three faults of a small bad case.

``make mutant-proofs`` proves the three surviving mutants equivalent with SymbiYosys (k-induction):
port 3's skid with ``second_valid`` stuck at 1 in its head load, bank 1's eviction assembly with
its mode loaded every cycle, and, in the bank, the low data SRAM of deep half 1 with its chip
enable stuck at 1. The first three proofs passed on main: the mutant skid against the RTL skid at k
= 1 (7 s), the slice reading nothing of a port head that is not valid at k = 0 (183 s), and the
mutant assembly against the RTL at the outputs of ``ropc_evict_fill`` at k = 1 (11 s). ``make
mutant-proofs-bad`` runs the same proofs on mutations that do change outputs, and each failed with
a counterexample, as it must. The skid mutant is covered by two proofs joined by a written
argument, since one comparison of the whole front end of the slice did not finish in 15 minutes.
The assembly proof assumes that the bank's first eviction word after a reset has quad 0 and that
its eviction mode changes only with a quad-0 word, which is the order in which the bank sequencer
sends them, and it does not cover a core reset of one or two cycles (see the specification, Mutant
proofs).

The SRAM proof (``sram_enable``, k = 1, 20 s) was added afterwards, in ``43da675``. With it the
target ran four proofs, all passing in under three minutes, and ``make mutant-proofs-bad`` saw all
four bad cases fail. It compares ``ropc_bank`` register by register, with each data SRAM modelled
as a read register that loads a word shared by both copies. It covers functional mode only, and it
assumes two properties of the bank that it does not prove: no two valid ways of a set hold the same
tag, and the sequencer reads the array only while W is empty. With scan enable high every clock
gate of the RTL opens, and the mutant then shows at ``evict_data``.

Open
----

* A whole run of the top with the pending list removed, alone on the machine, to reach SIGNOFF
  PASS. It takes about four and a quarter hours, and its audit ends close to the 240 minutes at
  which R18's was stopped.
* ``make signoff`` through both levels and the own checks has not run in one go (about five and a
  half hours here, longer after a rebuild).
* The mutant proofs rest on stated assumptions (see the specification, Mutant proofs); two of
  the SRAM proof's are properties of the bank that no proof here shows.
