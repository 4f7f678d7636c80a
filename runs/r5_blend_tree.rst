R5: a hand-written blend adder tree
===================================

The blend loop closes with little margin, so a trial rewrote each channel's sum as 13 packed terms
reduced by a carry-save tree in five levels, pointed the source multiplier's flip only at the
destination-dependent choice, and registered the shared decode once a pixel. The function stayed
bit-exact (1,069,153 checks at 4, 3 and 2 pixels) and the bank testbench passed.

.. list-table::
   :header-rows: 1

   * - run (synthesis estimate)
     - slack (ps)
     - cells
   * - loop alone, committed RTL, medium effort
     - -116
     - 17,734
   * - loop alone, trial RTL, medium effort
     - -82
     - 17,971
   * - whole partition, committed RTL
     - +9
     - 26,266
   * - whole partition, trial RTL
     - +1
     - 24,919

Synthesis maps the hand-written full adders to FAx1 cells of 50 to 95 ps each at SS, so the
shallower tree costs about what its own deeper one did. The trial saved 1,350 cells but no time,
and the placed partition already met timing with the committed RTL (R1), so it was not taken.
The next step for margin is to register three times the source in R, which takes about 170 ps out
of the worst path for about 160 flops.
