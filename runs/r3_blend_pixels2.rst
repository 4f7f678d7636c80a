R3: the bank at BLEND_PIXELS = 2
================================

DR-9 asks for one elaboration and bank testbench run at ``BLEND_PIXELS = 2``, outside CI. The
script ``scripts/blend_pixels2.sh`` copies the RTL with the parameter's default changed (the
testbench never overrides parameters) and runs all twelve bank runs.

The design elaborates and every data check passes. The misses are exactly the latency and rate
targets, as DR-9 predicts. With two pixels a cycle the B stage takes two passes, and the whole
pipeline steps every second cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - BLEND_PIXELS = 4
     - BLEND_PIXELS = 2
   * - reduced hit latency (cycles)
     - 4
     - 7
   * - expanded or partial hit latency (cycles)
     - 7
     - 14
   * - reduced quads a cycle
     - 1.000
     - 0.500
   * - expanded quads a cycle
     - 0.250
     - 0.125

``reset_mid``, ``flush_clear`` and ``random`` pass at 2; the other nine runs fail on these figures
alone, and ``workload`` and ``streams4`` stop after 20 errors before printing a rate. The design
review had estimated a last write at cycle 11 for an expanded quad; the measured 14 is worse
because the pipeline holds as a whole rather than only in B. The plan keeps 4.
