R4: mutants on both levels
==========================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control
logic, and needs 26 and 14 caught.

.. list-table::
   :header-rows: 1

   * - level
     - first run (all / control)
     - after the added tests
   * - bank
     - 25 of 30 / passed
     - 29 of 30 / 20 of 20
   * - slice
     - 21 of 30 / 15 of 20
     - 28 of 30 / 18 of 20

Bank survivors and fixes: three low bits of the blend adder tree survived because random values
seldom sit on a rounding or clamp boundary. The bank testbench now sets, in each of the 16
pixel and channel lanes, the blend sum to 255k+127 and 255k+128 and to the values around 0 and
130,050. A flop that came out of reset set to 1 showed only as a busy bank after reset, which is
now checked in every run. Starting a write-back while B still held a request is now caught by a
hit directly followed by a miss with a dirty victim.

Slice survivors and fixes: tag and expanded bits of one bank, the SRC_ALPHA_SAT compare of one
lane, a PSLVERR branch, a reset of the eviction buffer's read and the store update arbitration.
The new runs ``lines`` (every bank, set, way, tag bit and quad, expanded and partial), and
``reset_corners`` and ``short_reset`` (APB reads and buffer reads across core resets of 1 to 80
cycles) catch them.

Remaining survivors, each believed to change no output:

* bank, an SRAM chip enable held at 1: the extra reads are never sampled.
* slice, the flush and clear sequencer's 3-cycle wait shortened to 2: the bank's ``ctl_busy`` is
  already high by then.
* slice, a port skid's head register loaded while its valid bit is low: every use is qualified.
* slice control, the eviction header loaded on every word: the bank holds it steady.
* slice control, one table entry's decrement from bank 3: it needs 18 entries in flight at once,
  which no run reaches yet.
