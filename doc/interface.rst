Songlark-ROPC interface
=======================

This is what is seen at the ports and registers of the slice (``ropc_slice``)
and of its partition (``ropc_bank``). The design itself is described in the
Songlark-ROPC specification. Bits are numbered little-endian, a cycle is a
``clk`` cycle, and ``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous.

Slice ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous active-low core reset, synchronized inside (assert and release)
   * - ``pclk``
     - in
     - 1
     - APB clock
   * - ``presetn``
     - in
     - 1
     - asynchronous active-low APB reset, with its own synchronizer
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 57
     - ``[8b+7:8b]`` bank b's chains, ``[55:32]`` top core chains, ``[56]`` the pclk chain
   * - ``blendN_valid``
     - in
     - 1
     - N = 0 to 3, request valid
   * - ``blendN_ready``
     - out
     - 1
     - from a flop, request taken at an edge where valid and ready are both 1
   * - ``blendN_color``
     - in
     - 128
     - quad color, pixel p at ``[32p+31:32p]``
   * - ``blendN_coverage``
     - in
     - 16
     - bit ``4p+s`` covers sample s of pixel p
   * - ``blendN_tile``
     - in
     - 14
     - tile index
   * - ``blendN_quad``
     - in
     - 2
     - quad index ``{qy, qx}``
   * - ``blendN_state``
     - in
     - 3
     - BLEND_STATE register index
   * - ``l2w_valid``
     - out
     - 1
     - one write of one plane
   * - ``l2w_addr``
     - out
     - 32
     - SURFACE_BASE + ``{tile, plane, 6'b0}``
   * - ``l2w_data``
     - out
     - 512
     - plane
   * - ``l2w_mode``
     - out
     - 2
     - mode of the write-back that the plane belongs to, 2'b01 REDUCED (plane 0 only) or
       2'b10 EXPANDED (planes 0 to 3)
   * - ``l2w_credit``
     - in
     - 1
     - pulse, one write credit back (in write order, once the write is visible to reads)
   * - ``l2r_valid``
     - out
     - 1
     - one read request for one plane
   * - ``l2r_addr``
     - out
     - 32
     - SURFACE_BASE + ``{tile, plane, 6'b0}``
   * - ``l2r_id``
     - out
     - 4
     - ``{bank, plane}``
   * - ``l2r_credit``
     - in
     - 1
     - pulse, one read-request credit back
   * - ``l2d_valid``
     - in
     - 1
     - read data beat
   * - ``l2d_id``
     - in
     - 4
     - ``l2r_id`` of the request
   * - ``l2d_data``
     - in
     - 512
     - plane
   * - ``l2d_credit``
     - out
     - 1
     - pulse, room for one more beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 on ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     -
   * - ``apb_prdata``
     - out
     - 32
     -
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     -

Credits
~~~~~~~

.. list-table:: Credits after reset
   :header-rows: 1

   * - channel
     - held by
     - after reset
   * - ``l2w_``
     - slice
     - 4 write credits
   * - ``l2r_``
     - slice
     - 4 read-request credits
   * - ``l2d_``
     - L2
     - 1 read-data credit
   * - ``evict_`` (partition)
     - bank
     - 1 plane credit

A write uses one credit for one plane. L2 may return read data beats in any
order, and ``l2d_id`` routes each beat. The slice never has more reads in
flight than it has read-request credits.

L2 channels and the core reset (DR-6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All three L2 channels belong to the core reset on both sides. The L2 partner
resets its channel state (credits, ids, returns in flight) with the same
``rst_n``. While the core is in reset the slice drives ``l2w_valid``,
``l2r_valid`` and ``l2d_credit`` to 0 and ignores ``l2w_credit``,
``l2r_credit`` and ``l2d_valid``. After reset both sides start from the credits
in the table above. Data of a write-back that was only partly sent are lost
with the rest of the cache, and every tile is CLEAR after the mode clear.

Blend ports
~~~~~~~~~~~

A port takes a quad at an edge where valid and ready are both 1. Ready is low
while the core is in reset, during the mode clear after reset (256 cycles), and
while a Flush or Clear runs, and whenever the two-entry skid buffer is full.
Every quad taken before ready falls for a Flush or Clear takes effect before the
command, and its write-back is part of the Flush. A quad counts in QUADS when it is taken. The blend state index
is resolved in the cycle of the ordering check, so a request uses the
BLEND_STATE and CONST_COLOR values present at that check.

Blend state
-----------

The 27 bits are the same in BLEND_STATE[26:0] and on ``req_blend``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - color source factor
   * - [7:4]
     - color destination factor
   * - [10:8]
     - color op
   * - [14:11]
     - alpha source factor
   * - [18:15]
     - alpha destination factor
   * - [21:19]
     - alpha op
   * - [25:22]
     - write mask, [22] R, [23] G, [24] B, [25] A (1 writes the channel)
   * - [26]
     - blend enable (0 gives the source color)

.. list-table:: Factors (s source, d destination, k constant color, .a the alpha channel)
   :header-rows: 1

   * - code
     - factor
     - code
     - factor
   * - 0
     - ZERO, 0
     - 8
     - DST_ALPHA, d.a
   * - 1
     - ONE, 255
     - 9
     - INV_DST_ALPHA, 255 - d.a
   * - 2
     - SRC_COLOR, s.c
     - 10
     - CONST_COLOR, k.c
   * - 3
     - INV_SRC_COLOR, 255 - s.c
     - 11
     - INV_CONST_COLOR, 255 - k.c
   * - 4
     - SRC_ALPHA, s.a
     - 12
     - CONST_ALPHA, k.a
   * - 5
     - INV_SRC_ALPHA, 255 - s.a
     - 13
     - INV_CONST_ALPHA, 255 - k.a
   * - 6
     - DST_COLOR, d.c
     - 14
     - SRC_ALPHA_SAT, min(s.a, 255 - d.a) for R, G, B and 255 for A
   * - 7
     - INV_DST_COLOR, 255 - d.c
     - 15
     - ZERO, 0

For the alpha channel the ``*_COLOR`` factors use the alpha channel.

.. list-table:: Ops (S = s*fs, D = d*fd, 8x8 unsigned products)
   :header-rows: 1

   * - code
     - op
     - result
   * - 0, 5, 6, 7
     - ADD
     - x = S + D
   * - 1
     - SUBTRACT
     - x = S - D
   * - 2
     - REV_SUBTRACT
     - x = D - S
   * - 3
     - MIN
     - min(s, d), factors ignored
   * - 4
     - MAX
     - max(s, d), factors ignored

For ADD and the subtractions the result is 0 when x <= 0, else
``min(255, ((x + 128) * 257) >> 16)``. A channel whose write mask bit is 0 keeps
d, and an uncovered sample keeps d. The constant color k is CONST_COLOR.

Registers
---------

The registers are in the core domain and are reached from APB through the
handshake. An unmapped or misaligned address completes with PSLVERR = 1, reads
0 and has no effect. A write to a read-only register is ignored without error.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x524F5043
     -
   * - 0x004
     - CONTROL
     - WO
     - 0
     - bit 0 FLUSH, bit 1 CLEAR. Writing 1 starts the command, ignored while a command or the mode clear after reset runs. Reads 0.
   * - 0x008
     - STATUS
     - RO
     - see content
     - bit 0 FLUSH_BUSY, bit 1 CLEAR_BUSY (also high during the mode clear after reset), bit 2 IDLE, bits 31:3 read 0
   * - 0x00C
     - CLEAR_COLOR
     - RW
     - 0
     - color that the next Clear gives every tile
   * - 0x010
     - SURFACE_BASE
     - RW
     - 0
     - byte address of tile 0 in L2
   * - 0x014
     - CONST_COLOR
     - RW
     - 0
     - blend constant color
   * - 0x020 + 4i
     - BLEND_STATE0 to 7
     - RW
     - 0x03C00000
     - [26:0] blend state, [31:27] read 0
   * - 0x040
     - HITS
     - RO
     - 0
     - requests that hit, counted once at their first tag check (wraps)
   * - 0x044
     - MISSES
     - RO
     - 0
     - misses (wraps)
   * - 0x048
     - EVICTIONS
     - RO
     - 0
     - write-backs started (wraps)
   * - 0x04C
     - QUADS
     - RO
     - 0
     - quads taken at the blend ports (wraps)

The reset value of BLEND_STATE is write mask 4'hF with blending disabled, so a
request writes its source color.

FLUSH_BUSY falls only when every bank is idle, the eviction buffer is empty and
every write credit is back, so the whole surface is visible in L2 when software
reads it low. A CLEAR tile is filled with the CLEAR_COLOR value of the last
Clear that ran (0 after a core reset), so writing CLEAR_COLOR recolors nothing
until the next Clear. Clear takes the value present when it starts. IDLE is 1 when no command or mode clear runs, no request is in the slice, no fill
or write-back is in progress, the eviction buffer is empty and every credit is
back. A write with both CONTROL bits set starts Flush only.

APB handshake
~~~~~~~~~~~~~

The pclk side raises its request with address, write data and direction held.
The core side performs the access when its synchronized request is 1 and its
acknowledge is 0, holds the read data and error, and raises the acknowledge.
The pclk side completes the transfer (``apb_pready``, ``apb_prdata``,
``apb_pslverr``) when its synchronized acknowledge is 1 and drops the request.
The core side drops the acknowledge when its synchronized request is 0, and the
pclk side starts a new access only when its synchronized acknowledge is 0.
While ``presetn`` holds the APB side in reset, ``apb_pready`` is 0 and no
access is taken.

Partition ports
---------------

``ropc_bank`` has the parameter ``BLEND_PIXELS`` (4, legal 2 to 4). Every input
is registered on entry and every output comes from a flop.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset, synchronized by the top, registered once inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also SE of the clock gates
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, no load until the chains are stitched
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, 0 until the chains are stitched
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_ready``
     - out
     - 1
     - from a flop, the bank takes a request this cycle
   * - ``req_color``
     - in
     - 128
     - quad color
   * - ``req_coverage``
     - in
     - 16
     - coverage
   * - ``req_tile``
     - in
     - 12
     - ``tile[13:2]``
   * - ``req_quad``
     - in
     - 2
     - quad index
   * - ``req_blend``
     - in
     - 27
     - resolved blend state
   * - ``req_const``
     - in
     - 32
     - constant color
   * - ``req_index``
     - in
     - 5
     - ordering table entry, returned on ``ret_index``
   * - ``ret_valid``
     - out
     - 1
     - one cycle, the request's last data array write was captured at the previous edge
   * - ``ret_index``
     - out
     - 5
     - its ``req_index``
   * - ``miss_valid``
     - out
     - 1
     - one-cycle pulse, fill request for ``miss_tile`` after every eviction word has been sent
   * - ``miss_tile``
     - out
     - 12
     - ``tile[13:2]``
   * - ``fill_valid``
     - in
     - 1
     - one fill word this cycle, always taken
   * - ``fill_data``
     - in
     - 128
     - word
   * - ``fill_plane``
     - in
     - 2
     - plane
   * - ``fill_quad``
     - in
     - 2
     - quad
   * - ``fill_mode``
     - in
     - 2
     - tile mode. CLEAR and REDUCED send 4 words (plane 0, any quad order), EXPANDED 16 words (any order).
   * - ``evict_valid``
     - out
     - 1
     - one eviction word this cycle
   * - ``evict_data``
     - out
     - 128
     - word
   * - ``evict_tile``
     - out
     - 12
     - ``tile[13:2]``
   * - ``evict_mode``
     - out
     - 2
     - REDUCED or EXPANDED, the same on every word of one write-back
   * - ``evict_plane``
     - out
     - 2
     - plane
   * - ``evict_quad``
     - out
     - 2
     - quad
   * - ``evict_credit``
     - in
     - 1
     - one-cycle pulse, one more plane may be sent
   * - ``ctl_flush``
     - in
     - 1
     - one-cycle pulse, write back every dirty line and invalidate all
   * - ``ctl_clear``
     - in
     - 1
     - one-cycle pulse, invalidate all lines without write-back
   * - ``ctl_busy``
     - out
     - 1
     - high from at most 2 cycles after a ``ctl_`` pulse until the command is done
   * - ``ctl_hit``
     - out
     - 1
     - one-cycle pulse per request that hits, at its first tag check
   * - ``ctl_miss``
     - out
     - 1
     - one-cycle pulse per miss
   * - ``ctl_evict``
     - out
     - 1
     - one-cycle pulse per write-back started

Eviction words come in plane order 0 to 3 (plane 0 only for REDUCED) and quad
order 0 to 3 inside a plane, 4 words a plane. A plane takes a credit at its
first word, and the words of one plane need not be in consecutive cycles. The
first word (plane 0, quad 0) carries the mode that the top writes into the
tile-state store. The top sends ``ctl_flush`` and ``ctl_clear`` only when the
bank holds no request. In core reset every line is invalid, ``req_ready`` is
low and ``miss_valid``, ``evict_valid`` and ``ret_valid`` are 0.

Hit latency
-----------

A testbench at the partition measures hit latency as

    latency = (edge where ``ret_valid`` is sampled 1) - (edge where
    ``req_valid && req_ready`` is sampled 1) - 1

which is the number of edges from acceptance to the edge that captures the
request's last data array write. On a resident line with the pipeline empty at
acceptance it is 4 for a reduced quad and 7 for an expanded quad or a partial
quad. It must never exceed 7 for an uncontended hit. A reduced quad whose read
meets a plane write in the same half waits one cycle and measures 5, which is a
contended case.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - two ports on one tile
     - The requests are serialized. The first port to be granted owns the tile
       until its count returns to zero, and the requests of one port take
       effect in port order. A port that waits is served before any later
       request of the owner (hand-off to the oldest waiter), and ports that
       bring the same new tile in one cycle are served round-robin. Beyond
       these rules the order between ports is free, so a check must accept
       any interleaving of the two port sequences.
   * - the same word back to back
     - The second request blends over the result of the first (forwarding from
       the blend output), with no stall. Reduced hits keep one quad a cycle.
   * - a partial quad on a reduced quad
     - Only that quad expands. Its samples are blended one by one and its
       latency is 7. The other quads of the tile stay reduced until the
       write-back.
   * - a fill against a pending write-back of the same tile
     - The fill waits until the write-back's planes have all left the
       eviction buffer and their write credits have returned, then reads the
       mode of that write-back and the planes it wrote. The fill returns the
       newest data.
   * - misses in two banks
     - Each bank has at most one miss outstanding. The fills run
       independently, and read data beats are routed by ``l2d_id``.
   * - Flush or Clear against traffic
     - The command takes effect at the cycle in which the core sees the
       CONTROL write. Every quad taken before ready falls, including those still
       in the skid buffers, takes effect before the command. A request
       that has retired before the APB write starts is always before the
       command, and one sent after STATUS shows the command done is always
       after it. Between those the order is free. After Clear every tile reads
       as the clear color, including tiles whose earlier write-backs still
       reach L2 afterwards.
   * - a second command while one runs
     - Ignored.
   * - APB access against a core reset
     - While the pclk side sees the core in reset, a pending access completes
       with PSLVERR and is never run afterwards, and a new access completes
       with PSLVERR at once. An access that the core had already performed
       before the reset has taken effect, even though it completes with
       PSLVERR. The core never runs an access twice or one that was not made.
   * - APB access right after ``rst_n`` ends
     - Completes with PSLVERR, and has no effect, until the pclk side's
       synchronizer sees the release and for the first 64 core cycles after
       the release. The core side answers every request in those 64 cycles
       with an error, because the pclk side can see a short core reset up to
       three pclk periods late and may already have failed the access. After
       that, registers can be read and written during the mode clear, and
       STATUS.CLEAR_BUSY is 1 until it ends.
   * - blend request right after ``rst_n`` ends
     - Not taken. Ready stays low until the 256-cycle mode clear is done.
   * - APB access in the first pclk cycle after ``presetn`` ends
     - Runs normally.
   * - a core reset alone
     - The cache is discarded without write-back, every ``ready`` is low, the
       core registers return to their reset values and the pclk side keeps
       running. The
       256-cycle mode clear follows, with STATUS.CLEAR_BUSY high.
   * - an APB reset alone
     - The transfer in flight is abandoned. If it had already reached the core,
       it runs exactly once. The core registers keep their values.
   * - credits at reset
     - Both sides start from the credits in the table under Credits, and
       returns made by L2 during the reset are not counted.
   * - a blend-state or CONST_COLOR write during traffic
     - It applies to every request whose ordering check comes after the core
       performs the write. For requests near the write the order is free.
   * - a SURFACE_BASE write during traffic
     - Each plane and read request uses the SURFACE_BASE present when it is
       sent, planes already waiting in the eviction buffer included, so
       SURFACE_BASE is changed only while IDLE is 1.
   * - two writes of one plane with the same address
     - Sent in eviction order, and L2 returns their credits in that order.
