Songlark-ROPC specification
===========================

Songlark-ROPC is one render output cache slice of a desktop GPU. It takes blended
quads from four request ports, keeps 4x4-pixel tiles with 4x multisampling in four
cache banks, and writes tiles back to its L2 slice either reduced (one 512-bit
plane, when the four samples of every pixel are equal) or expanded (four planes).
The slice runs at 1.0 GHz at SS (0.63 V, 100 C) on ASAP7. A GPU carries 16 slices,
one for each L2 slice.

The slice is built as one hardened partition (``ropc_bank``) placed four times
(``u_bank0`` to ``u_bank3``) and a top (``ropc_slice``). The top holds the request
ports with the ordering table, the per-bank arbiters, the eviction and fill path
with the tile-state store, and the register file. Every port, register and
signal that a testbench sees is listed in the Songlark-ROPC interface document,
which also gives the outcome wherever two requests meet.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - module
     - instances
     - cell estimate
   * - partition
     - ``ropc_bank``
     - ``u_bank0`` to ``u_bank3``
     - 24,000
   * - top
     - ``ropc_slice``
     -
     - 15,000

Tiles and formats
-----------------

A pixel is RGBA8 in 32 bits (R in bits 7:0, A in bits 31:24). A quad is 2x2
pixels, so a quad color is 128 bits with pixel ``p = {py, px}`` at
``[32p+31:32p]``. A tile is 4x4 pixels, or four quads with index ``q = {qy, qx}``,
so tile pixel (x, y) is quad ``{y[1], x[1]}``, pixel ``{y[0], x[0]}``. Coverage
has 16 bits a quad, and bit ``4p + s`` covers sample ``s`` of pixel ``p``.

A plane is one sample of all 16 pixels of a tile (512 bits), with quad ``q`` at
``[128q+127:128q]``. A data array word is one quad of one plane (128 bits), and
its key inside a bank is ``{line[4:0], plane[1:0], quad[1:0]}``.

A slice addresses 16K tiles with a 14-bit index. The bank is ``tile[1:0]``, the
set is ``tile[4:2]`` and the tag is ``tile[13:5]``. A partition sees
``tile[13:2]``.

.. list-table:: Tile modes
   :header-rows: 1

   * - mode
     - code
     - stored
   * - CLEAR
     - 2'b00
     - nothing, every sample holds the clear color
   * - REDUCED
     - 2'b01
     - plane 0 only, the samples of each pixel are equal
   * - EXPANDED
     - 2'b10
     - four planes

Code 2'b11 is never produced. A fill that reads it treats it as CLEAR.

Blending
--------

Each request carries a resolved 27-bit blend state and the 32-bit constant
color. The fields, factor codes and op codes are listed in the Songlark-ROPC
interface document (Blend state). Per channel, with 8-bit source ``s``, destination
``d`` and factors ``fs`` and ``fd``, the products ``S = s*fs`` and ``D = d*fd``
are combined by ADD, SUBTRACT or REV_SUBTRACT into a signed ``x``, and the
result is 0 for ``x <= 0``, else ``min(255, ((x + 128) * 257) >> 16)``. This
is the rounded division by 255 as one multiply, and it is exact for x from 0 to
130,050. MIN and MAX ignore the factors. With blend enable 0 the result is the
source. A channel with its write mask bit 0 keeps ``d``, and an uncovered sample
keeps ``d``.

A request updates, for every covered sample, sample ``s`` of pixel ``p`` to
``blend(color of pixel p, old sample)``. A request with any coverage bit set marks
its line dirty, even with write mask 0. Requests to one tile take effect in the
order in which the slice serializes them, which is port order for the requests
of one port.

Bank
----

Each bank holds the tiles with ``tile[1:0]`` equal to its number, in 32 lines of
8 sets and 4 ways. Tags, valid, dirty and a 3-bit tree pseudo-LRU per set are
flops. Every quad of every line has two more state flops, an expanded bit and a
location bit (256 flops a bank). A line is filled only after a miss in its set,
so no two valid ways of a set hold the same tag, and at most one way hits.

Data array mapping
~~~~~~~~~~~~~~~~~~

The data array is 512 words of 128 bits, built from four ``fakeram_256x64``
through ``ropc_sram_256x64``, two deep and two wide. The deep half is ``h``, and
the wide halves hold bits 63:0 and 127:64. Word ``{line, plane, quad}`` goes to

* half ``plane[0] ^ quad[0]``
* row ``{line, plane[1], quad[1], plane[0]}``

so the four planes of one quad alternate between the halves. An expanded quad
uses its four plane words. A reduced quad uses one word, which its location bit
puts in the plane 0 row (location 0) or the plane 1 row (location 1). These two
rows lie in opposite halves. For example, quad 1 of line 3 at location 0 is in
half 1, row ``{3, 0, 0, 0}``, and at location 1 in half 0, row ``{3, 0, 0, 1}``.

A data SRAM is enabled only in a cycle that writes it or reads it, because an
enabled macro draws its read power. At ``BLEND_PIXELS = 4`` a read is made only
for data that the bank takes in the next cycle: the destination register of R
(when R has no forwarding source), the eviction data register, or the reduce
test, which compares the read word with that register. At 2 and 3 the
destination register of R instead takes its read at the pipeline's next step,
two cycles later, and no other read of that half comes between. The two macros
of a deep half share their enable, write enable and address.

Hit pipeline
~~~~~~~~~~~~

A request passes five stages.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - work
   * - A
     - input register, loaded at the acceptance edge e0 (T works from it in the next cycle)
   * - T
     - tag compare, data array read issue
   * - R
     - operand select, decode of factors and op, source terms
   * - B
     - blend of four pixels (destination factors, products, sum, division, clamp, min, max, mask)
   * - W
     - data array write, captured at the next edge (e0+4 for a reduced quad)

T issues no read when the word is already in R, B or W. R then takes the
operand from one of three forwarding sources, in this order of priority: the
blend output of the same cycle (the same word back to back), the W register, or
the last written word (the word that W wrote at the previous edge). Otherwise R
takes the data array read.

A reduced write takes the half that T is not reading in that cycle and sets the
quad's location bit to match. When T reads nothing, the write may take either
half. The protocol model checks both choices. Because a reduced read and a
reduced write never need the same half, reduced hits run at one quad a cycle in
any order (same word, sparse quads, interleaved streams).

An expanded quad runs as four micro-ops, one plane each, through T in four
consecutive cycles, and writes at edges e0+4 to e0+7. Its reads alternate halves.
The first read takes the half opposite to the write in W when W holds a
fixed-half write (an expanded or partial micro-op), and half 1 otherwise. Since
plane ``p`` of quad ``q`` lies in half ``p[0] ^ q[0]``, the plane order is 0, 1, 2, 3
or 1, 0, 3, 2. For example, an expanded quad 0 that enters an empty pipeline
reads and writes planes 1, 0, 3, 2, in halves 1, 0, 1, 0. The distance from
read to write is three cycles, which is odd, so an expanded quad never meets
its own writes.

A request whose coverage is partial in some pixel expands its quad when that
quad is reduced, and only that quad. Its reduced word is read once into a hold register, blended sample by
sample into four planes and written at edges e0+4 to e0+7 (sample ``s`` to plane
``s``), in the plane order of an expanded quad. Its expanded bit is set when its first micro-op leaves T,
so a later request to that quad in T already runs as an expanded quad. A quad
whose coverage is all or nothing in every pixel stays reduced. The other quads
of the line keep their mode.

A read of fixed half that would meet a fixed-half write in the same cycle waits
one cycle. This applies to the read of a reduced quad and the single read of a
partial quad. An expanded quad, with its start half chosen as above, never has
to wait. For traffic of reduced quads only, no write has a fixed half, so no
read ever waits.

Rates and latency
~~~~~~~~~~~~~~~~~

Hit latency is measured at the partition as (edge where ``ret_valid`` is sampled
1) minus (edge where ``req_valid && req_ready`` is sampled 1) minus 1, which is
the edge that captures the last data array write, counted from e0. The exact
definition is in the Songlark-ROPC interface document (Hit latency).

.. list-table:: Bank rates and latency at BLEND_PIXELS = 4
   :header-rows: 1

   * - traffic
     - rate
     - latency, uncontended
     - holds when
   * - reduced hits
     - 1 quad a cycle
     - 4
     - any order of quads and words, no expanded or partial quad in R, B or W
   * - expanded hits
     - 1 quad in 4 cycles
     - 7
     - any order, including alternating quads
   * - partial quad on a reduced quad
     - 1 quad in 4 cycles, 5 when its read waits
     - 7
     - pipeline empty at acceptance
   * - reduced read after a fixed-half write
     - one cycle lost
     - 5 (contended)
     - the read meets a plane write of the same half

With all four ports on four different banks, the slice takes four quads a cycle.
This holds however many resident tiles a port spreads its quads over. The slice
bench measures it with four tiles a port (run ``workload``) and with 2 to 32 tiles
a port (run ``full_table``).

``BLEND_PIXELS`` is 4, and only 4 meets the targets. The values 2 and 3 stay
legal. At either of them the four pixels of a micro-op take two passes through
B, and the whole pipeline holds during the second pass, so it steps every second
cycle, on a free-running phase. A reduced hit then makes its last write at edge
e0+7 or e0+8 and an expanded or partial quad at e0+13 or e0+14, by the phase of
the step at acceptance, over the 7-cycle bound, and the rates fall to 0.5 and
0.125 quads a cycle. These figures were measured at 2 (R25 in runs/).

Miss, eviction and fill
~~~~~~~~~~~~~~~~~~~~~~~

A miss blocks the bank. Ready falls and the pipeline drains. The victim is the
lowest-numbered invalid way, or else the way that the set's tree pseudo-LRU
names. Every operation that issues from T, the replay after a fill included,
points the tree away from its way. A dirty victim is written back first.
For every expanded quad the bank reads plane 0 into a 128-bit hold register and
compares planes 1 to 3 with it. The write-back is REDUCED when every expanded
quad compares equal or no quad is expanded, else EXPANDED. The bank then sends
words in plane order 0 to 3 (plane 0 only when REDUCED) and quad order 0 to 3
inside a plane. A reduced quad's word stands for every plane, and an expanded
quad sends its plane word. A plane needs one credit, taken at its first word, and
the bank holds one credit after reset.

The eviction path relies on two rules of this port. After a reset of the bank
(``rst_n`` registered once), the first eviction word has quad 0. From that word
on, ``evict_mode`` changes only in a cycle that carries a quad-0 word, because
the bank loads the mode with every word and one write-back carries one mode.

After the last eviction word has left, the bank pulses ``miss_valid``. The fill
arrives as 4 words (CLEAR, REDUCED) or 16 words (EXPANDED). Every fill word is
written at location 0 with expanded bits equal to ``fill_mode == EXPANDED``. The
line becomes valid and clean, and the request is replayed through T.

Flush writes back every valid dirty line and then invalidates all lines. Clear
invalidates all lines without write-back. A bank takes either only when it holds
no request, and its ready is low while ``ctl_busy`` is high.

The sequencer reads the data array only while W is empty. After a miss it leaves
its drain state only when R, B and W are empty, T issues nothing while the
sequencer works, and a Flush comes only to a bank that holds no request.

Top
---

Ports and ordering table
~~~~~~~~~~~~~~~~~~~~~~~~

Each blend port has a two-entry skid buffer, so ``ready`` comes from a flop.
Ready is low in reset, during the mode clear after reset (256 cycles) and when
the buffer is full.

In the cycle after capture the head of each skid buffer is checked against the
ordering table, a table of 32 entries {valid, tile, owner port, count, fresh},
and its blend-state index is resolved against the registers. A head may proceed
when

* no entry holds its tile (an entry is allocated, up to four a cycle),
* the entry is owned by its own port and no other port waits on it, or
* its port was just handed the entry (fresh), for its first request only.

Otherwise the head waits, and its port is recorded as a waiter with its age.
While a port waits on a tile, the owner's further requests to that tile wait
too. When the count of an entry returns to zero, the entry passes to the oldest
waiting port, or is freed when none waits. A port whose check fails in the same
cycle counts as a waiter for this hand-off. Ties of age, and several ports that
bring the same new tile in one cycle, are resolved round-robin. When the table
is full, a new tile waits, and free entries go to the waiting ports in
round-robin order.

Each bank has a round-robin arbiter that grants one request a cycle. The check,
the allocation and the grant happen in the same cycle. Only a granted head
allocates an entry or increments a count, and a head that passes the check but
loses the arbiter is not a waiter. The request leaves for the bank from a
top-side output register with its entry index, and the bank's ``ret_index``
decrements the count.

Blend-state and CONST_COLOR writes take effect for requests whose ordering
check comes after the write.

Eviction and write-back
~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a 384-bit assembly register for quads 0 to 2 of a plane. When quad
3 arrives, the plane is written into the eviction buffer if it is that bank's
turn (round-robin) and a slot is free. Otherwise quad 3 waits in the input
register. The bank's ``evict_credit`` is returned when its plane is written into
the buffer. The eviction buffer is two ``fakeram7_64x256`` side by side (64
planes of 512 bits), used as a FIFO, with a side table of tile, plane and valid
for each slot. Planes go out on ``l2w_`` against write credits (4 after reset),
and a slot is freed when its credit returns. L2 returns write credits in write
order, once each write is visible to reads.

On the first word of a write-back (plane 0, quad 0), the tile-state store is
updated by read-modify-write with the write-back's mode. The store is two
``fakeram_256x64`` through ``ropc_sram_256x64``. Tile ``t`` is in word
``t[13:5]`` (macro ``t[13]``, row ``t[12:5]``) at bits
``[2*t[4:0]+1 : 2*t[4:0]]``.

Fill and the pending write-back (DR-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has at most one miss outstanding. A fill waits until

* the bank's assembly register is empty, and no quad 3 of that bank waits in
  its input register,
* its store update is done, and
* no eviction buffer slot, written or waiting for its credit, holds the tile.

It then reads the mode from the store. Since the store was written when the
newest write-back of that tile was accepted, this is the mode of that
write-back, and the L2 read starts only after its writes are visible. A CLEAR
(or 2'b11) tile is filled with four words of the clear color and no L2 read. A
REDUCED tile takes one L2 read (plane 0), an EXPANDED tile four (planes 0 to 3).
Each read data beat goes to bank ``l2d_id[3:2]`` as four words (quads 0 to 3,
plane ``l2d_id[1:0]``) over four cycles, and ``l2d_credit`` pulses when the beat
register is free again.

For example, an expanded tile X is evicted and its four planes wait in the
buffer for credits. X misses again. The store already says EXPANDED, but the fill
waits until the four slots of X have drained, then reads four planes.

Flush and clear
~~~~~~~~~~~~~~~

A write of 1 to CONTROL.FLUSH or CONTROL.CLEAR starts the command, unless a
command or the mode clear after reset runs. The top drops ``ready`` on every
port and goes on granting until the skid buffers are empty, every count is zero
and the eviction and fill path is idle (at least 3 cycles, because a port can
still take a quad in the first cycle). Every quad taken before ready fell,
including one that waits for its fill, so takes effect before the command. The
top then pulses ``ctl_flush`` or ``ctl_clear`` to all banks and waits until
``ctl_busy`` is low (it ignores ``ctl_busy`` for the first 3 cycles). Flush then
waits until the eviction buffer is empty and every write credit is back, and
FLUSH_BUSY stays high until then, so software that sees it low finds the whole
surface in L2. Clear then writes CLEAR into all 16K modes (256 cycles). Clear
supersedes the write-backs still pending in the buffer for the mode lookup. They
still go out to L2, and a later fill of such a tile waits for them and then
reads CLEAR from the store. Ready stays low while either command runs.

A CLEAR tile means that its samples hold the color of the Clear that was run,
so fills use a fill color rather than the CLEAR_COLOR register. The register is
copied when a Clear is accepted and the copy becomes the fill color when the
mode clear of that Clear starts, because fills of tiles cleared by the previous
Clear may still run while it drains. After a core reset both are 0, like the
register. For example, software clears to red, draws, and then writes blue to
CLEAR_COLOR for the next frame. An untouched tile that misses now still fills
red, and only the next Clear makes blue the fill color.

Every plane on ``l2w_`` carries ``l2w_mode``, the mode of its write-back
(REDUCED with plane 0 alone, EXPANDED with planes 0 to 3), so a reader of the
surface in L2 can tell a reduced tile from an expanded one whose planes 1 to 3
are stale. The eviction buffer keeps one expanded bit a slot for it. A Clear
writes nothing to L2, so a cleared tile keeps its old planes and mode in L2
until it is written back again. A reader outside the slice must therefore not
read a tile that was cleared and not drawn since.

Register file
~~~~~~~~~~~~~

The registers live in the core domain and are reached from ``pclk`` through a
four-phase level handshake with the address and data held. The pclk side raises
a request, the core side performs the access once when it sees the synchronized
request with its acknowledge low, and the pclk side completes when it sees the
synchronized acknowledge. The register map is in the Songlark-ROPC interface document
(Registers).

Resets, clocks and modes
------------------------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other.
``rst_n`` and ``presetn`` are asynchronous, active low, and each passes through
its own two-flop synchronizer, so assertion and release are both synchronous
inside. All core flops use synchronous reset, so the ASAP7 scan flop needs no
reset bypass. No port accepts a transfer while the logic behind it is in reset.

A core reset alone discards the cache without write-back and drops every
``ready``. The three L2 channels belong to the core reset on both sides, so the
slice sends nothing and ignores ``l2w_credit``, ``l2r_credit`` and ``l2d_valid``
while in reset, and the L2 partner resets its channel state with the same
``rst_n`` (DR-6). On leaving reset the slice writes CLEAR into all 16K modes
with ready low for 256 cycles, so it starts from a known state whatever the
SRAMs hold. The APB side keeps running. The pclk side sees the core reset
through its own synchronizer of ``rst_n``, and while it does, a pending access
completes with PSLVERR and a new access completes with PSLVERR at once. For the first
64 core cycles after its reset the core side answers every request with an
error and runs none, because the pclk side can see a short core reset up to
three pclk periods late and may already have failed that access (DR-5). A pulse
shorter than a pclk period may never reach the pclk side at all. A request that
the core had not run before such a pulse then ends with PSLVERR from the core
side and is never run, and one that it had run ended OKAY before the reset. The
read data of an answer have no reset and only a run loads them, so they never
change while the pclk side can still see the acknowledge. A core reset sets the
error bit, so a read that meets one ends with PSLVERR or OKAY with its data. The
core registers return to their reset values.

Each bank takes the core reset through a flop at the top and one of its own, so it
enters reset two cycles after the top's logic. The top's logic leaves reset two
cycles after its synchronizer, in the same cycle as the banks, so after a core
reset of any length no unit runs against a unit that feeds it and has not been
reset yet.

An APB reset alone abandons the transfer in flight and keeps the core
registers. If the access had already reached the core, it runs exactly once.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
   * - func
     - 1.0 GHz
     - 100 MHz
     - 0
   * - shift
     - 100 MHz
     - 100 MHz
     - 1

Each domain has its own scan chains of at most 500 flops. A bank has 8 chains,
and the top has 24 core chains and one pclk chain (57 in all). The first
placement of the top found 9,167 core flops, which needed 612 flops a chain on
15 chains, so the top has 24. Clock gates are
ASAP7 ICG cells behind ``ropc_clock_gate``, with their test enable on
``scan_en``.

Chains are stitched by location during placement. At the top each chain is then
reordered before the clock tree is built, so that the flops behind one clock
gate follow one another. The chain keeps its flops and both ends. A shift from a
flop behind one gate to a flop behind another sees the skew between the two
gated branches, and at 1 GHz in func mode such hops took about 1,800 hold delay
cells in release 1.0 (R22). Reordered, the top's chains cross between gates 603
times instead of 5,015. The partition's chains cross between gates only 38
times, so they are not reordered.

Protocol models
---------------

The ordering rules and the write-back against a later fill of the same tile are
model-checked in Murphi (``make model``), together with a cycle model of the
bank pipeline. Both run at the smallest size at which requests collide. Every
run has a limit of five minutes.

Ordering model
~~~~~~~~~~~~~~

The ordering model is a message model with two ports, two tiles and one bank
that holds one line, so the two tiles collide in the table and in the bank. The
top's ordering check, allocation, grant and retire are one atomic clock with the
hand-off and round-robin rules above. The bank, the eviction assembly with its
credit, the store update, the eviction buffer (two slots, one write credit), L2
and the fill each move as separate steps. Each port sends two requests, each to
either tile with one of three data values, and one Flush or Clear can be written
at any time. A plane value stands for planes 1 to 3, so a tile is REDUCED exactly
when its two values are equal, as in the reduce test.

A message that a state does not expect stops the run (a return for an idle
entry, a second miss, fill words without a miss, an eviction plane into a full
assembly, a credit overflow). The model checks

* ownership: at most one port has requests in flight for a tile,
* data: every fill returns the newest written data and mode, or the clear color
  after a Clear,
* order: the requests of one port to one tile are performed in port order,
* waiting (DR-4): a waiting port is never overtaken on its tile by a port that
  started waiting later or not at all,
* deadlock: every rule but the last changes the state and the budget is finite,
  so the state graph has no cycles, and the only state in which no rule but the
  last is enabled must be the one in which every request has retired (the last
  rule is enabled only there).

Pipeline model
~~~~~~~~~~~~~~

The pipeline model is a cycle model of T, R, B and W on one line with two quads
(one in each half for plane 0), with the expanded and location bits, the
forwarding sources, the hold register of a partial quad and the stall rule.
Each cycle a new request may arrive for either quad with full or partial
coverage, and a reduced write with T idle may take either half. Data are
tracked as a mark on every copy (array words, read data, W register, last
written word, hold register) of which samples it holds the newest value for, so
a result made in B clears the mark on every older copy. The model checks

* that every operand R selects is the newest data,
* that no half is read and written in one cycle,
* that an uncontended request makes its last write at edge e0+4 (reduced) or
  e0+7 (expanded or partial),
* that an expanded quad never waits, so its rate is one quad in 4 cycles.

Results
~~~~~~~

The figures below come from three runs of ``make -C model all`` with four
threads, on a machine shared with other jobs. The pipeline row is from the run
of R14, after its start rule was brought to the RTL.

.. list-table:: Model runs
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - result
   * - ordering
     - 2 ports, 2 tiles, 2 entries, 2 requests a port
     - 12,076,079
     - 46 to 65 s
     - no error
   * - ordering, table of one entry
     - as above, 1 entry
     - 3,594,563
     - 12 to 14 s
     - no error
   * - pipeline
     - 1 line, 2 quads, 4 planes
     - 10,074
     - under 1 s
     - no error

``make -C model selftest`` reruns the models with one rule replaced by a known
wrong one and requires each run to end in an error. The variants are the first
plan's table that frees an entry at zero count (a waiting port is overtaken),
a hand-off that ignores a port failing its check in the same cycle (a waiting
port is overtaken), a fill that reads the store without waiting for the buffer
(stale fill data), L2 writes held back while a fill waits (deadlock), a
T that reads the array while the word is in flight and an R that ignores the
blend output (stale operand), and the two first statements of the stall rule
(a half read and written in one cycle, an expanded read that waits). Every
variant ended in its error.

What the models found
~~~~~~~~~~~~~~~~~~~~~

The pipeline model found two faults in the first statement of the read rules,
in which only expanded reads waited and an expanded quad always started at
plane 0.

* A reduced read, or the single read of a partial quad, can meet a plane write
  of an expanded or partial quad in the same half. The rule is now that every
  fixed-half read waits for a fixed-half write of the same half. Test case
  ``reduced_read_meets_plane_write``.
* An expanded quad that always starts at plane 0 waits behind the plane writes
  of the quad before it whenever their halves line up, which costs a cycle for
  every quad of an expanded stream that alternates quads 0 and 1 (one quad in 5
  cycles). An expanded quad now starts on the half that the write in W leaves
  free. Test case ``expanded_read_meets_plane_write``.

The ordering model found that the hand-off must count a port whose check fails
in the very cycle in which the count returns to zero. Otherwise the entry is
freed, and in the next cycle the round-robin of new tiles can let the owner
overtake that port once. Test case ``waiter_at_zero_count``.

With the rules of the first plan, the ordering model reproduces DR-3 (a fill
that reads before the pending write-back is visible returns stale data) and DR-4
(a port that waits is overtaken when the entry is freed at zero count). Test
cases ``fill_after_pending_writeback`` and ``waiting_port_overtaken``. With the
rules above, neither model finds an error.

What had to be decided
~~~~~~~~~~~~~~~~~~~~~~

* Only a granted head allocates an entry. A head that passes the check and
  loses the bank arbiter stays in place and is not a waiter.
* The expanded bit is set when the first micro-op of a partial quad leaves T.
* Every fixed-half read waits for a fixed-half write of its half, and an
  expanded quad chooses its first half, as described under Hit pipeline.
* A partial quad writes its planes in the order of an expanded quad, and both
  start on half 1 when W holds no fixed-half write. The specification first said
  plane 0 first and 0 to 3 for a partial quad, while the RTL frozen at
  ``4045035`` starts on half 1. The bank bench found the difference when it timed
  the review's collision cases edge by edge (R14). Either rule keeps expanded
  quads from waiting, so the specification and the pipeline model were brought
  to the RTL, and the model passes with it.
* The order of the store update and the write of plane 0 into the buffer is
  free, because the fill waits for both.
* When the table is full, entries that come free go to the waiting ports in
  round-robin order. The model exercises a full table only in its one-entry
  run. The slice bench's run ``full_table`` puts more tiles in flight than the
  table holds (R18).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The ordering model leaves out more than two ports and tiles, more than one
bank, the table-full rule at 32 entries (it runs with one and with two entries
only), the words inside a plane (a plane moves as one message), read credits and
the read data channel (an L2 read returns at once from the memory), the blend
arithmetic (a request writes a value), and both resets. Its overtaking check
covers ports that wait on an entry, not a port that waits for a free entry in a
full table. The pipeline model
leaves out tags, misses, the eviction reads and the fill, more than one line, the
timing of ``req_ready`` (a request enters A only when T is free), the blend
arithmetic (data are marks of the newest copy), and BLEND_PIXELS other than 4.
The resets and the APB handshake are covered by the slice testbench only.

Mutant proofs
-------------

Three mutants that the sign-off command's mutant check leaves alive are proved by
k-induction to change no output (``make mutant-proofs``, with SymbiYosys). Port 3's
skid with ``second_valid`` stuck at 1 in the head load agrees with the RTL skid on
ready, on both valid flags and on every valid entry, and a second proof shows that
nothing in ``ropc_slice`` reads the data of a port head that is not valid. Bank 1's
eviction assembly with its mode loaded every cycle leaves every output of
``ropc_evict_fill`` unchanged, with the fill engine and the SRAMs cut at their pins,
as long as the bank's first eviction word after a reset has quad 0 and its eviction
mode then changes only with a quad-0 word, which is the order in which the bank
sequencer sends them. Both copies start alike, and the clock gate is modelled as a
latch and an AND. The bank keeps both rules against the path's reset after a core
reset of any length, because it enters reset while the path is still held in it and
leaves reset in the same cycle (Resets, clocks and modes). This is not proved. The
slice assertions check it in every bench run, and run ``short_reset`` resets the
core for one and for two cycles while write-backs and fills are open.

The bank's low data SRAM of deep half 1 with its enable stuck at 1 reads in every idle
cycle and leaves every output of ``ropc_bank`` unchanged in functional mode. Each data
SRAM is modelled as a read data register that loads a free word at every read, the same
word in both copies, because writes and addresses are shared. The proof shows that the
pipeline's destination register and the eviction data register take read data only in
the cycle after a read that the RTL makes itself, when both copies hold the same word.
It assumes that scan enable is low, that no two valid ways of a set hold the same tag
(a line is filled only after a miss in its set) and that the sequencer reads the array
only while W is empty (it leaves its drain state only on a drained pipeline, and issue
waits until it is idle again). The last two are rules of the bank (Bank, and Miss,
eviction and fill) that this proof does not show. With scan enable high every clock
gate is open, so the eviction data register loads the mutant SRAM's idle reads and the
mutant can be seen at ``evict_data``.

Assumptions checked in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's benches may drive and read only the ports of the design, and
what they assert is checked in every run of the command's bench, coverage, mutant and
netlist checks. The bank bench asserts both eviction-port rules at the bank's own port, with the
bank's registered reset. It also asserts that no request retires from ``ctl_evict``
to the last word of that write-back, which is as much of the drained sequencer
reads as the ports show.

The other rules need internal signals. ``make bench-assertions`` runs every run of
both benches in the simulator on the RTL, with ``tb/ropc_bank_assertions.sv`` bound
into every bank and ``tb/ropc_slice_assertions.sv`` into the top. In every
bank they assert the data SRAM enable rule of Data array mapping in both directions:
a read of a macro is taken in the next cycle by one of the three readers (at
``BLEND_PIXELS`` 2 and 3 by the destination register of R at the pipeline's next
step, two cycles later, with no other read of that half between), and read data are
taken only after a read of both macros of their half. They also assert that no two
valid ways of a set hold one tag and at most one way hits, and that the sequencer
reads the array only while W is empty. At the eviction path they assert both
eviction-port rules for each bank, with the path's reset, as the assembly proof
assumes them. At the top they assert that the APB read data never change at a clk
edge where ``ack`` or either stage of the bridge's acknowledge synchronizer is up,
and that the error bit changes at such an edge only by rising with a core reset.
The clk to pclk crossing of the answer rests on this, and the ports cannot show a
fault of it, because in RTL simulation all 33 answer bits change at the same
instant. ``make bench-assertions-bad`` runs the benches on bad copies of one
RTL file each (tests/cases), and every run fails on its own assertion.

.. list-table:: Bad cases of the bench assertions
   :header-rows: 1

   * - case
     - change
     - bench
     - failing assertion
   * - ``sram_enable_stuck``
     - half 1's low data SRAM enabled in every cycle (the surviving mutant)
     - bank, slice
     - an SRAM read with no reader taking its data
   * - ``sram_enable_lost``
     - half 1's low data SRAM never enabled
     - bank
     - read data taken without a read
   * - ``duplicate_tag``
     - a fill also writes its tag into the neighbouring way
     - bank
     - two valid ways hold one tag, and two ways hit
   * - ``drain_skipped``
     - a miss goes from idle straight to the victim choice
     - bank
     - the sequencer reads while W holds a write, and a request retires during the
       write-back
   * - ``evict_mode_free``
     - the eviction mode register loads in every cycle
     - bank, slice
     - the mode changes without a quad-0 word
   * - ``evict_quad_skew``
     - each eviction word carries the quad of the word after it
     - bank, slice
     - a word with quad 1 comes before any quad-0 word
   * - ``answer_reset``
     - a core reset clears the APB read data
     - slice
     - the read data change while the pclk side can see the acknowledge
   * - ``answer_error_cleared``
     - the APB error bit is cleared as the acknowledge falls
     - slice
     - the error bit falls while the pclk side can see the acknowledge

What stays open:

* The assertions check the rules on the benches' traffic and prove nothing, so one
  hitting way and drained sequencer reads stay assumptions of the SRAM enable proof.
* The sign-off command's mutant check still leaves the SRAM enable mutant alive. Its
  benches cannot see the SRAM pins, and the mutant changes no output in functional
  mode, so only ``make bench-assertions`` catches it.
* Scan enable low stays an assumption. Every bench holds ``scan_en`` low, and shift
  mode is simulated only by the scan shift check.
* A netlist has no internal names, and the sign-off command's netlist runs carry only
  the port checks. The SRAM macros keep their pins, so a netlist run could check that
  both macros of a half share enable, write enable and address and that at most one
  half is read in a cycle, but none does. The exact enable rule needs the readers'
  flags, which only the RTL has.
* The skid proofs stay joined by the written argument, which concerns the reset state
  of two copies of the design and gives a bench nothing to check.

Floorplan
---------

The top outline is a rectangle twice as tall as wide, first estimated at 190 x
380 um. The four partitions, about 100 x 85 um each, are stacked in the middle
column with ``u_bank0`` at the south, all in R0, with channels of about 6 um
between them for power and clock only. Four partitions and three channels take
358 um, and a south strip of about 20 um brings the height to about 380 um. The width
is the west strip (about 30 um), the partitions (100 um) and the east strip
(about 55 um), with a small core margin.

* The west strip holds the blend port pins, the skid buffers, the ordering
  table at mid-height and each bank's arbiter beside that partition's west edge.
* The east strip holds the eviction assembly, the fill path and the L2 registers
  along the east edge. The eviction buffer (two ``fakeram7_64x256``, 33.25 x
  46.8 um) and the tile-state store (two ``fakeram_256x64``, 16.72 x 42.0 um)
  stand in one column at mid-height, 177.6 um tall, in R0 so that their pins
  face west.
* The south strip holds the APB bridge, the register file, the reset
  synchronizers and the APB, scan and ``pclk`` pins. ``clk`` enters at the
  southwest corner.

Inside a partition the four data SRAMs stand in two columns of two, bits 63:0
west and 127:64 east, deep half 0 south. Two macros stacked are 84.0 um, which
sets the 85 um height, and they sit flush with the north and south core edges.
The macro pins are on their west edge, so the west column is mirrored (MY) to
face east and the east column stays in R0 to face west, and both face the blend
datapath between them. Request and tag logic lie west of the SRAMs, eviction and
fill logic east. ``req_``, ``ret_``, ``ctl_`` and ``scan_`` pins are on the west
edge and ``miss_``, ``fill_`` and ``evict_`` pins on the east edge, so no
partition pin faces a channel (DR-11). The clock pin is at mid-height on the
west edge.

Partitions route M1 to M6 and hold their supply pins on M6. The top routes M1 to
M7 and carries power on M8 and M9.

Clocking
--------

``clk`` enters at the southwest corner from the GPU spine. The insertion delay
from the top's clock pin to any core flop is at most 595 ps, split into 280 ps
from the top pin to a partition clock pin, 250 ps inside the partition and 65 ps
of margin. Skew is at most 100 ps across the slice and 40 ps inside a partition.
The partition's 250 ps covers the farthest register, about 142 um from the
west-edge pin, through a root buffer, two branch levels, an ICG and a leaf
buffer. The design review estimated about 230 ps for that path at SS with RVT
clock cells (242 ps with derate), over the first budget of 200 ps (DR-10), so
clock buffers and gates are LVT and the trunks run on M5 and above.

At the top the tree builder builds the tree of the top's own registers from the
entry, and the partition clock pins get a trunk of their own. It climbs the west
side of the partition column, 3 um west of the pins, in three buffers to a split
midway between ``u_bank1`` and ``u_bank2``, and from there a branch of two
buffers runs to each pin. The branches have equal numbers of buffers, so the far
pins (``u_bank0``, ``u_bank3``) are reached only about 16 ps after the near ones.
The pins should be reached at the top registers' mean arrival less the
partition's own insertion delay (196 ps at SS), so that the registers on either
side of a partition pin are clocked together. When the trunk is early, buffers
at its root delay it to within 10 ps of that aim. In R14 it needs none and
reaches the pins 25 ps after the aim, at 209 to 225 ps against the budget of
280 ps, so registers inside a partition are clocked about 25 ps after the top's
on average.

An input's budget counts from the register nearest the mean arrival, and its
hold check runs from that register's early arrival to the capturing register's
late arrival with no credit for the shared part of the two clock paths. At FF a
capturing register at the mean therefore needs about 34 ps of data delay (the
5% derates on two clock paths of about 225 ps, 8 ps uncertainty and the hold
time), where the port buffer gives about 11 ps (R22), and each such input takes
one or two hold delay cells. Hold is repaired at global routing, with the
constraints read again so that the reference register is the one nearest the
mean on the routed tree's estimate, as in sign-off. Feeding the input port
registers' clock gates from higher up the tree spared about 340 of those cells,
but it moved the fill registers 24 ps earlier at SS and raised the slice's skew
from 79 to 111 ps (R23), so the port registers stay at the mean.

Power
-----

Static IR drop is at most 3% a rail in all, shared as 1.0% in a partition and
2.0% at the top, because the drops add. At 0.63 V these are 6.3 mV and
12.6 mV. Each ``fakeram_256x64`` is taken at 3 mW and each ``fakeram7_64x256``
at 4 mW, so a partition carries 12 mW of SRAM and the top 14 mW (62 mW for the
slice). The top grid is on M8 and M9, and a partition's supply pins are on M6.

Sizes and margins
-----------------

.. list-table:: Port budgets (func)
   :header-rows: 1

   * - ports
     - outside
     - left inside the slice
   * - ``blend*`` inputs
     - 450 ps
     - 550 ps less 30 ps uncertainty
   * - ``blend*_ready``
     - 450 ps
     - 550 ps less 30 ps uncertainty
   * - ``l2*`` inputs
     - 500 ps
     - 500 ps less 30 ps uncertainty
   * - ``l2*`` outputs
     - 550 ps
     - 450 ps less 30 ps uncertainty
   * - ``apb_*``
     - 4 ns
     - 6 ns of the 10 ns pclk period
   * - partition ports
     - 500 ps
     - 500 ps, registered on the partition side

Every top port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. Scan
ports take 40% of the period.

The cell estimate is 24,000 a partition and 15,000 at the top, 111,000 in all.
The limits of the specification allow twice each estimate (48,000 and 30,000).
A partition holds four SRAMs of 16.72 x 42.0 um (2,809 um2). At 100 x 85 um
this leaves about 5,690 um2 for cells before halos, and 54% utilization then
allows about 3,070 um2 of standard cells, or 0.128 um2 a cell for 24,000 cells.
Utilization is the standard-cell area (taps included, fill and decap excluded)
over the core area less the macros, measured after placement and repair, and
the partition outline is set for 54% at RTL freeze from the synthesized cell
area.

The SRAM views are typical-only, so every timing and power figure that rests on
them is an estimate.

Measured figures
----------------

Every figure below names its run in the table of runs (runs/README.rst), where the commit is
given.

The first synthesis gave 26,266 cells for a partition (2,484 registers) and 32,078 for the top
(9,255 registers), against estimates of 24,000 and 15,000 (R6). The partition is 9% over its
estimate, because the blend datapath alone takes about 17,000 cells (each of the 16 channel lanes
holds two 8-bit products and a 25-bit adder tree). The top is twice its estimate, because it holds
far more wide registers than the estimate allowed for: the two-entry port skids and bank request
registers (about 3,100 flops), the eviction assembly (2,048), the eviction buffer's side table
and the L2 data registers (about 2,000), and the ASAP7 flops give only an inverted output, so a
register that must keep its polarity takes an inverter as well. The corrected estimates are
26,000 a partition and 32,000 at the top, about 136,000 cells in all. Both stay within the
specification's limits of 48,000 and 30,000 at 1.5 times (the synthesized netlist may hold
45,000 at the top). No function was cut or padded, and ``BLEND_PIXELS`` stays 4. The review's
change after the freeze brought the top to 32,363 cells with 9,386 registers (R14).

The partition placed at 54.6% utilization in a core of 110.5 x 90.7 um (die 114.8 x 95.0 um), and
the top at 216 x 432 um, since four partitions of 95.0 um and three channels of 6.5 um take about
425 um (R1, R2). At ``BLEND_PIXELS = 2`` the bank's latencies are 7 or 8 and 13 or 14 cycles and
its rates 0.5 and 0.125 quads a cycle (R25).

RTL freeze
----------

The RTL is frozen at commit ``4045035``, whose last change widened the top's scan ports to 57
chains. From here on an RTL change needs a reason from a report, a review or a failing test, and
runs/ records it.

One change came after the freeze, from a second review of the plan (R14). Flush and Clear now
drop ``ready`` and drain the skid buffers before they act, fills of CLEAR tiles use the color of
the last Clear that ran, and ``l2w_`` carries the mode of each plane. The partition did not
change.

Four repairs of the top followed from failing tests (R25). The top's logic leaves a core reset
together with the banks, STATUS.IDLE waits for the read-request credits, the APB read data are
kept through a core reset, and an ordering-table entry is freed with its last return. The
partition did not change.

The partition outline follows from 54% utilization. Placement and repair left 3,936 um2 of
standard cells, taps included (R6), so 54% of the free core asks for 7,289 um2 beside the SRAMs'
2,809 um2, 10,098 um2 in all. The core edges lie on multiples of 2.16 um, where rows (0.27 um) and
M4 tracks (0.048 um) meet, so that the SRAMs stand flush with the north and south edges with their
pins on track. The nearest such core is 110.5 x 90.7 um (10,023 um2, 54.6%). One step of 2.16 um
in width moves utilization by 1.4 points, so this is the closest that the grid allows. With a
2.16 um margin the partition's die is 114.8 x 95.0 um (``die_area_um2`` 10,911).

The top follows from the partition. Four partitions of 95.0 um, three channels of 6.5 um, the
south strip of 21.6 um and the core margins take about 425 um, so the top is 432 um tall and,
twice as tall as wide, 216 um wide (``die_area_um2`` 93,312). The width holds the west strip of
30 um, the partition column of 114.8 um and an east strip of about 67 um, which is wider than the
first estimate of 55 um because the eviction buffer's column needed room at its pins (R8).
