Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and worked only from the requirements and the plan. They worked concrete cases
through it by hand and kept only faults they could show. Every finding below
changed the plan, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With the read in T and the write in W three cycles apart in one
       single-port half, the reduced rate depended on order. Quads to one word
       ran at 0.5 a cycle, tiles without quad 2 at 0.6, two interleaved
       streams at 0.8 and four at 0.57.
     - high
     - A reduced quad's word lives in its plane 0 or plane 1 row, chosen per
       write by a location bit, and W writes the half that T is not reading.
       T reads nothing when the word is in R, B or W, and the last written
       word is a forwarding source.
     - bank bench run +test=same_word, +test=sparse_quads, +test=streams2 and
       +test=streams4, each printing quads_per_cycle 1.0, and the pipeline
       model
   * - DR-2
     - Copying plane 0 into planes 1 to 3 before a partial quad put its last
       write at cycle 15, and a full quad 0 followed by a partial quad 1 let
       the copy read quad 0's value from before its blend.
     - high
     - Only the partial quad expands. Its word is read once, blended per
       sample into four planes written at edges 4 to 7, and its expanded bit
       is set.
     - bank bench run +test=partial (hit_latency_cycles at most 7, and the
       full-then-partial pair against the reference model), and the pipeline
       model
   * - DR-3
     - An expanded tile waits in the eviction buffer for credits and misses
       again. The store still says REDUCED or CLEAR, so one plane or none is
       read and planes 1 to 3 are lost.
     - high
     - The store is updated when the bank's eviction mode is accepted. The
       fill waits until no write-back of its tile is pending and then reads
       the store, so its L2 read follows those writes' credits. Clear
       supersedes pending write-backs.
     - ordering model (fill data check), slice bench run
       +test=writeback_remiss
   * - DR-4
     - Port 0 streams to tile A while port 1 waits. At zero count both present
       A as a new tile and port order grants port 0 again, for as long as it
       sends A.
     - high
     - At zero count the entry passes to the oldest waiting port, and ports
       with the same new tile in one cycle are served round-robin.
     - ordering model (a waiting port is never overtaken), slice bench run
       +test=starve
   * - DR-5
     - After a Clear write, ``rst_n`` alone reset the core acknowledge while
       the APB request stayed up, so the held write ran again. ``presetn``
       alone gave the mirror case and could complete a new access with a stale
       acknowledge.
     - high
     - The pclk side sees the core reset through its own synchronizer and ends
       pending and new accesses with PSLVERR. A core that finds the request
       already raised in its first cycle out of reset answers it with an error
       and does not run it.
     - slice bench run +test=core_reset (after an odd and an even number of
       accesses) and +test=apb_reset (a read in the first pclk cycle after
       release)
   * - DR-6
     - With reads and writes outstanding, ``rst_n`` reset the credit counters
       while L2 ran on. Returns during reset were taken by logic in reset or
       dropped, a later fill could take an old read's data, and a tile was
       left torn.
     - high
     - The three L2 channels belong to the core reset on both sides. The slice
       sends and takes nothing in reset, and on leaving reset it writes CLEAR
       into all 16K modes with ready low.
     - slice bench run +test=core_reset, resetting the bench's L2 model with
       the core in mid-traffic
   * - DR-7
     - The kit's ``fakeram_256x64`` model ORs a write into the old word. A
       mode update from 01 to 10 stored 11, Clear left old modes, and 8'h40
       blended over 8'h80 read back 8'hC0.
     - high
     - The project writes its own model of both SRAM shapes and names it for
       both levels.
     - bank bench run +test=refill_expanded, slice bench run +test=flush_clear
   * - DR-8
     - The one-cycle blend with forwarding came to about 1,090 ps at SS, and
       making all 16 channel blenders SLVT broke the 28% limit.
     - high
     - Work that does not depend on the destination moves to R, the division
       by 255 becomes one rounded multiply, and SLVT is used only on the cells
       left in the loop.
     - placed timing of the bank at SS with scan, gates, OCV and uncertainty:
       the blend path meets with 26.3 ps at 25.2% SLVT (runs R1 and R6)
   * - DR-9
     - At BLEND_PIXELS = 2 an expanded quad's last write falls at cycle 11 and
       the expanded rate is one quad in 8 cycles. The read-to-write distance
       turns even and the reduced rate falls to 0.4.
     - medium
     - The plan keeps 4. The values 2 and 3 stay legal, and the specification
       states their latency and rates.
     - an elaboration and bank run at BLEND_PIXELS = 2 outside CI
       (``make blend-pixels2``, runs R3 and R25): latencies 7 or 8 and 13 or 14 cycles,
       rates 0.5 and 0.125, all data checks pass
   * - DR-10
     - Root, two branch levels, an ICG and a leaf buffer to registers 142 um
       from the west-edge pin came to about 230 ps at SS with RVT clock cells,
       against a partition budget of 200 ps.
     - medium
     - LVT clock buffers and gates, trunks on M5 and above, and a split of
       280 ps top to pin, 250 ps in the partition and 65 ps margin.
     - sign-off of the partition (R10, R15: 196 ps insertion, 19 ps skew at
       SS) and the slice clock check on the top (R16: partition pins at 242
       to 264 ps, 463 ps and 79 ps across the slice)
   * - DR-11
     - ``u_bank1`` to ``u_bank3`` in R0 put about 20 ``ctl_`` and ``scan_``
       pins each on a 6 um channel that carries no signals.
     - medium
     - ``ctl_`` and ``scan_`` pins move to the west edge beside ``req_`` and
       ``ret_``.
     - floorplan check in CI (every partition pin on a side facing a strip),
       ``scripts/check_floorplan.tcl`` on the placed bank

The protocol models later tightened two rules of the bank pipeline, which are
listed in the Songlark-ROPC specification (Protocol models).

Second review
-------------

A second reading of the plan against the requirements, after RTL freeze, worked
six more cases by hand. Each held for the plan as written. Three also held for
the design and were fixed in the RTL (R14); the other three were already
handled by rules that the specification had added, and each now has a directed
test.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 28 26

   * - id
     - failing case
     - outcome
     - fix or rule
     - covered by
   * - SR-1
     - A Clear stalled the grants but left quads that were already accepted in
       the skid buffers, and they were drawn after it onto cleared tiles. The
       plan did not say whether a miss waiting for its fill finishes first.
     - fixed
     - Flush and Clear drop ``ready``, keep granting until the skid buffers,
       the table and the fill path are empty, and only then act. A quad that
       waits for its fill retires first, since its table count holds the
       command back.
     - slice run +test=flush_clear: Flush and Clear written in traffic and
       behind a fill of 150 to 300 cycles with quads in three skid buffers.
       L2 must match every accepted quad exactly, and no quad may survive a
       Clear. A copy of the old drain fails both.
   * - SR-2
     - An expanded or partial quad writes its planes at edges 4 to 7 in
       alternating halves, and a reduced quad taken next reads its fixed half
       in T while one of those writes goes to the same half.
     - already handled
     - Every fixed-half read waits a cycle for a fixed-half write of its half
       (Hit pipeline). Timing the case edge by edge showed that the RTL starts
       such quads on half 1 when W holds no fixed-half write, so the
       specification and the pipeline model were brought to the RTL.
     - bank runs +test=expanded and +test=partial: both quad parities, the
       reduced read in either half, latency 5 where it meets the write and 4
       where it does not, and a flush compare. A copy without the wait fails
       on data.
   * - SR-3
     - Fills of CLEAR tiles used the CLEAR_COLOR register, so writing the
       next frame's color before the next Clear recolored every untouched
       tile of the current frame.
     - fixed
     - The register is copied when a Clear is accepted, and the copy becomes
       the fill color when that Clear's mode clear starts.
     - slice run +test=flush_clear: a CLEAR_COLOR write alone, a Flush, and a
       CLEAR_COLOR write and a second Clear during a Clear leave the fill
       color as it was. A copy that fills from the register fails.
   * - SR-4
     - With toggle handshakes that re-align on reset, a core reset too short
       for the pclk side to see could lose an APB write that the core had not
       run, and end it without PSLVERR.
     - already handled
     - The handshake is a four-phase level handshake, and for 64 cycles after
       its reset the core answers every request with an error and runs none
       (DR-5), so such a write ends with PSLVERR and is never run.
     - slice run +test=core_reset: six pulses of 3 to 8 cycles between two
       pclk edges, 0.5 to 3 ns after the request. Every write ends either with
       PSLVERR and the reset value or OKAY and the written value.
   * - SR-5
     - If Flush ended when the banks were idle, up to 64 planes could still
       wait in the eviction buffer for credits while software read the surface.
     - already handled
     - FLUSH_BUSY stays high until the eviction buffer is empty and every
       write credit is back.
     - slice run +test=flush_clear: write credits held back 200 to 300 cycles.
       At the first STATUS read with FLUSH_BUSY low no write waits and L2
       matches the model. A copy that ends Flush at the banks fails.
   * - SR-6
     - ``l2w_`` carried no mode, so a reader of L2 could not tell a REDUCED
       tile from an EXPANDED one whose planes 1 to 3 were stale, although
       requirement 1 asks for the plane to be written with its mode bits.
     - fixed
     - ``l2w_mode[1:0]`` goes with every plane, from one expanded bit a slot
       of the eviction buffer.
     - the slice bench's L2 model in every run: a REDUCED write-back writes
       plane 0 alone, an EXPANDED one planes 0 to 3, and the image check
       rebuilds every tile from L2 by the mode it carried. A copy with the
       mode tied to REDUCED fails.
