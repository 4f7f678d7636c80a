R8: top back end and its first sign-off run
===========================================

The top was synthesized against the routed partition's views, placed, given its clock tree,
routed and streamed to GDS, and the sign-off command ran on it. The scripts were those committed
in ``dd9de79``. The run was stopped after the checks below.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack (setup +3.6 ps SS, hold +9.7 ps FF), corners, parasitics, electrical
     - pass
   * - routing, LVS, placement, grid, macros, size, structure
     - pass
   * - bench, coverage, gate simulation, equivalence, RTL against the netlist, power
     - pass
   * - crossings
     - fail: the raw ``rst_n`` was named in two entries
   * - ir
     - fail: VDD 4.80%, VSS 3.77% against 2.0%

The partition clock pins were reached at 240, 242, 244 and 234 ps (``u_bank0`` to ``u_bank3``)
at SS against the 280 ps share, so with the partition's 196 ps the slice's registers sit near
436 ps, and the top's own span 412 to 449 ps, against 595.

Fixes on the way to this run: repair at the top had spent 7,447 buffers guarding nets over the
partitions against crosstalk, which no limit asks for, and global routing overflowed; that repair
is now off. Global routing overflowed at the eviction buffer's pins (142%), so its SRAM column
moved 13 um further east. A first designed trunk from the southwest pin pushed the partition pins
to 342 ps and needed over 9,600 hold buffers, so the tree builder's tree rooted at the corner was
kept for this run.

Open after this run: the crossing entry (fixed in the configuration since), the IR drop, about
10,000 hold buffers (52,458 logic cells against 31,559 synthesized), and the designed trunk.
