R11: the top with the denser grid and the hold ECO
==================================================

The top was rebuilt with the M8 mesh at 10.8 um and the M9 mesh at 21.6 um (``e642069``), then the
scripted hold ECO ran on the routed database (``2b11a0f``), and the sign-off command ran whole on
the ECO layout with ``--record`` (``signoff run signoff/ropc_slice.toml -j 8 --record``).

IR drop, before and after the grid change (limit 2.0% at the top):

.. list-table::
   :header-rows: 1

   * - rail
     - R8 (M8, M9 at 43.2 um)
     - R11
   * - VDD
     - 4.80%
     - 1.72%
   * - VSS
     - 3.77%
     - 1.25%

The drop into a partition was set by how far its current ran along the thin M7 straps and the M8
straps before it met M9, since M7 to M9 have the same sheet resistance in sign-off. Denser M8 and
M9 shorten both runs; M7 keeps its 21.6 um pitch because it also carries the top's signals.

Hold, before and after the ECO (the ECO run checked slack, electrical, routing and placement):

.. list-table::
   :header-rows: 1

   * - corner
     - before
     - after
   * - SS
     - -4.6 ps
     - +27.6 ps
   * - TT
     - -3.2 ps
     - +17.5 ps
   * - FF
     - -6.4 ps
     - +9.6 ps

The one failing endpoint was ``scan_in[35]`` to a skid register's scan input. Sign-off picks the
mean-arrival reference pin again on the routed layout, about 10 ps earlier at SS than the flow's
choice at the clock tree. A first try with ``repair_timing -hold`` resized 1,244 port buffers and
added 587 delay cells for six endpoints, so the ECO instead puts one delay cell in front of each
scan input below 10 ps of margin: 7 cells, 13 nets rerouted, no other cell moved, no router
violation. Setup stayed at +12.5 ps at SS.

In the whole run every check passed that ran to the end, among them slack, clocks, routing,
LVS, DRC, equivalence, RTL against the netlist, bench, coverage, gate simulation, power and IR.
The verdict was nevertheless FAIL, because the pending list is read at the start of a run, and it
still held rows for ``ir`` and ``record`` that this run then cleared (``nothing fails under the
pending row ropc_slice:ir: remove the row``). The rows were removed after the run started; a
whole run of the top with the cleaned list was not made in this session.

Other figures: 49,223 placed cells, die 216 x 432 um (93,312 um2), wire length 637 mm, setup
+12.5 ps (SS) and +249 ps (FF) in func, +755 ps (SS) in shift. About 8,850 of the cells are hold
buffers, most of them one delay cell more than sign-off needs, because the flow repairs against
the 5% derates with the capture registers behind clock gates 35 to 67 ps after the reference pin;
that over-repair is open.
