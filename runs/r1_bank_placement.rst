R1: first placement of the bank
===============================

The first run of the bank partition through synthesis, floorplan, scan and global placement on
the real RTL, at 8 threads. It decided how SLVT is used and the partition's ``scan_en`` budget.

Threshold flavours
------------------

With setup repair after placement free to use every flavour, the partition reached 47 to 54% SLVT
cells against the limit of 28% (the check in the placement hook printed ``SLVT: 14956 of 27763
cells (53.9%)``). Synthesis at its default leakage price also took 45%. Repair reaches for SLVT
first because it is the cheapest fix for delay, not because every such path needed it.

The fix was to bar SLVT from layout repair, except for one pass that swaps the threshold only on
endpoints that still fail, and to raise the leakage price in synthesis so that SLVT stays on the
paths that are short of time. The share fell to 25.2% with setup still met.

.. list-table::
   :header-rows: 1

   * - setting
     - SLVT share
     - WNS at SS (ps)
   * - repair free, synthesis at the default price
     - 47 to 54%
     - met
   * - SLVT barred in repair but for the targeted swap, higher leakage price
     - 25.2%
     - +26.3

``scan_en`` budget
------------------

``scan_en`` is the one partition input that is not registered inside the partition, since it
drives every scan flop and clock gate. At the 500 ps budget of the other ports, the top's path
from its ``scan_en`` port to the partition pin missed by 240 ps. The partition now gives it 600 ps
(input delay) and keeps 400 ps for its own distribution. In sign-off's func mode ``scan_en`` is
held at 0, so this path matters only for the flow and for shift mode at 100 MHz.

Worst path
----------

The worst setup path is the blend loop, from a prepared-decode register at the R/B boundary through
the blend adder tree to the W register (the forwarding path of DR-8 ends in the same tree)::

    Startpoint: u_pipe.b_shared[1]$_DFF_P_
    Endpoint: u_pipe.w_data[22]$_DFF_P_
                             903.8   data arrival time
                             930.1   data required time
                              26.3   slack (MET)

Not checked here: the clock tree and routing, so the slack uses ideal clocks and estimated wires.
