Yeppoon-T2G specification
=========================

Yeppoon-T2G is a four-pipe DVB-T2 gateway scheduler. It takes four serial
transport streams, one per physical-layer pipe (PLP), adapts and queues their
packets, packs them into short-FEC baseband (BB) frames, and decides for every
interleaving frame (IF) how many FEC blocks each pipe gets. The output
formatter sends the per-frame signaling, the frame map and the BB frames to a
separate T2 modulator over a byte bus with a forwarded clock. The chip is
implemented flat as one level, ``yeppoon_chip``, on IHP SG13G2 with the core
clock at 115 MHz (8.696 ns).

This document is the contract between the units, the testbench and the
reference model. The ports and registers seen from outside are tabled in the
interface description, and the board-level rules in the integration notes.

Data flow
---------

.. code-block:: text

   tsN pins --> ts_rx --async FIFO--> mode_adapt --> pipe_queue (u_qN)
                                                         |
                       scheduler (u_desc, u_hist)        v
                         |  frame map (u_fmapN)  --> out_formatter <--> bb_packer
                         +--> staged signaling          |
                                                        v
                                              out_* pins, out_clk

Every core unit runs on ``clk_core``. The stream receivers run on their own
stream clocks up to their FIFOs, and the SPI front end on ``spi_sck`` up to
the register handshake.

Stream input
------------

Each stream port carries one bit per rising edge of ``tsN_clk``, most
significant bit first. A bit is taken only while ``tsN_valid`` is high, so the
source may gap the stream. ``tsN_sync`` is high, together with ``tsN_valid``,
on the first bit of every packet's sync byte. The receiver assembles bytes and
writes each into an 8-entry asynchronous FIFO with a start-of-packet flag. A
``tsN_sync`` in the middle of a byte discards the partial byte and starts a new
one. A full FIFO drops the byte. This never happens in operation, because the
core empties the FIFO within a few cycles of each byte.

A transport-stream packet is 188 bytes with the sync byte ``0x47`` first.
The pins are registered on the stream clock before the bit assembly. A sync
flag without ``tsN_valid`` is ignored, and so are bytes before the first
sync and bytes after the 188th up to the next sync. After a reset the first
bit is taken at the third rising edge of the stream clock.

Mode adaptation
---------------

Mode adaptation turns each accepted packet into a 192-byte queue unit of 24
words of 64 bits.

===========  =====================================================
unit bytes   content
===========  =====================================================
0            CRC-8 of the previous unit's packet bytes 1 to 187
1 .. 187     packet bytes 1 to 187 (the sync byte is replaced)
188 .. 190   ISSY, ``{2'b10, ISCR[21:0]}`` (ISCR long), most significant byte first
191          DNP, null packets deleted just before this packet
===========  =====================================================

Bytes go into a queue word most significant byte first, so unit byte 0 is
bits 63:56 of the first word. The CRC-8 is the DVB-T2 one: generator
x^8+x^7+x^6+x^4+x^2+1 (``0xD5``), initial value zero, processed most
significant bit first, without final inversion. The stored CRC is the one of
the previous committed unit's bytes 1 to 187. It is zero for the first unit
after a reset of the pipe.

ISCR is a 22-bit counter of core cycles, common to all pipes, sampled when
mode adaptation reads the packet's sync byte from the FIFO. DNP counts the
null packets (PID ``0x1FFF``) that were deleted since the previous committed
unit, saturating at 255.

A packet is handled as follows:

1. A start-of-packet byte that is not ``0x47`` is dropped together with the
   bytes that follow it, up to the next start of packet, and counted in the
   pipe's drop counter.
2. At the start of a packet with fewer than 24 free words in the queue, the
   whole packet is discarded while the FIFO is still drained, and it is
   counted in the pipe's overflow counter and the overflow status bit.
3. A null packet is never written. It increments DNP and the null counter.
4. Other packets are written word by word behind the queue's committed write
   pointer. The committed pointer advances by 24 words when the 188th byte has
   arrived and the ISSY and DNP bytes are written. The packet counter counts
   it.
5. A packet that is cut short is dropped: a start of packet before its 188th
   byte, or no byte for 4,096 core cycles (35.6 us) inside a packet. The write
   pointer moves back to the committed pointer, and the drop counter counts
   it. A start of packet that cuts a packet is itself processed as a new
   packet.

A null packet is recognised at its PID bytes and counted when its 188th
byte arrives. A null packet that is cut short counts as a drop, and a packet
already dropped is not counted again when something cuts it. The free-space
check applies to null packets too, which then count as overflows and not in
``NULL_COUNT`` or DNP. The stall
cut happens in the 4,096th cycle in a row without a byte inside a packet. A
gap between packets is never a stall. ISCR is sampled in the cycle in which
the sync byte is taken from the FIFO, and a packet that a soft reset cuts is
not counted.

The stall limit means that a stream clock below 225 kHz, or a gap of that
length, cuts packets. Because only whole units are committed, the packer
finds packet boundaries by counting 192-byte units.

Packet queue
------------

Each pipe has a 512 x 64 single-port SRAM (4,096 bytes, 21 whole units). The
write pointer and the committed write pointer count words. The read pointer
counts bytes, because BB data fields take whole bytes. The queue level is the
number of committed bytes not yet read (0 to 4,096). A BB frame's bytes count
as read once its first byte has left the formatter, and after that as the
packer moves them into the formatter FIFO. The free space is the
number of words that are neither committed nor partly unread,
``512 - (write word pointer - read byte pointer / 8)``.

The SRAM takes one access per cycle. A packer read takes the port first, and a
mode-adaptation write waits in a one-word holding register. The packer reads a
given queue at most every other cycle and mode adaptation writes at most every
eighth, so a write never waits more than one cycle. A read of a word that is
being committed in the same cycle is free of hazard, because the packer reads
only committed words.

BB frames
---------

Every pipe uses short FEC frames (Nldpc 16,200). The code rate selects
Kbch, and a BB frame is exactly Kbch/8 bytes.

=====  ==========  =======  ======  =====================
code   code rate   Kbch     bytes   largest data field
=====  ==========  =======  ======  =====================
0      1/2         7,032    879     869
1      3/5         9,552    1,194   1,184
2      2/3         10,632   1,329   1,319
3      3/4         11,712   1,464   1,454
4      4/5         12,432   1,554   1,544
5      5/6         13,152   1,644   1,634
=====  ==========  =======  ======  =====================

Codes 6 and 7 are invalid. A BB frame is the 10-byte header, the data field
of DFL bytes, and zero padding up to Kbch/8 bytes.

===========  =========  ===================================================
header byte  field      value
===========  =========  ===================================================
0            MATYPE-1   ``0xCC``: TS, multiple streams, ACM, ISSYI, NPD
1            MATYPE-2   pipe index 0 to 3 (ISI)
2, 3         UPL        ``0x0600``, 1,536 bits, the queue unit
4, 5         DFL        data field length in bits, DFL bytes times 8
6            SYNC       ``0x47``
7, 8         SYNCD      bits from the data field's start to the first unit
                        that starts inside it, ``0xFFFF`` if none does
9            CRC-8      CRC-8 of header bytes 0 to 8, as above
===========  =========  ===================================================

Multi-byte fields are most significant byte first. The whole frame, header
included, is then scrambled by the BB scrambler of DVB-T2: the sequence of
1 + x^14 + x^15 with the register loaded with ``100101010000000`` at the start
of each frame. With the register written ``s[1:15]``, each step outputs
``s14 xor s15``, shifts the register by one and puts that bit into ``s1``.
Each data bit, most significant bit of each byte first, is XORed with the
output. The first two scrambling bytes are ``0x03`` and ``0xF6``.

The data field takes the bytes that are queued when the frame starts, up to
the largest data field: ``DFL = min(queue level, Kbch/8 - 10)``. Padding fills
the rest. The packer tracks how far into a unit the queue's read pointer is,
counting from the last clear of the pipe's queue, which gives SYNCD.

Scheduler
---------

The scheduler allocates one IF ahead. It starts an allocation when the
scheduler is enabled (``CTRL.SCHED_EN`` rising) and at each frame tick. Each
allocation writes the frame-map bank that the formatter is not sending and
ends by loading the staged signaling and setting that bank's ready flag. A
tick that arrives during an allocation aborts it, and the scheduler starts
again at once.

Descriptors
~~~~~~~~~~~

``u_desc`` (256 x 48) holds 32 descriptor sets of four pipes. The set in use
is ``DESC_SET``, read at the start of each allocation. Pipe p of set s uses
rows ``8s + 2p`` (word A) and ``8s + 2p + 1`` (word B).

====  =======  ===============================================================
word  bits     field
====  =======  ===============================================================
A     47:24    SHARE, cells of the IF given to the pipe
A     23:4     CELLS, cells of one FEC block of this pipe
A     3        NORMAL, the pipe asks for normal FEC frames (not supported)
A     2:0      CODE_RATE, table above
B     47:24    BUF_SIZE, the receiver's buffer in cells
B     23:0     DRAIN, cells that the receiver empties in one IF
====  =======  ===============================================================

A descriptor with NORMAL set, a code rate of 6 or 7, or CELLS of zero is
invalid. The pipe then gets no blocks, the pipe's bit in ``DESC_FLAGS`` is
set, and ``STATUS.DESC_ERR`` rises.

Receiver model and history
~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_hist`` (256 x 64) keeps the last 64 allocations. Allocation number n
(counted from reset, modulo 64) writes row ``4n + p`` for each pipe p.

=======  ============================================================
bits     field
=======  ============================================================
63:40    OCC, the modelled receiver buffer level after this IF, cells
39:16    GRANTED, cells granted in this IF
15:8     BLOCKS, FEC blocks granted in this IF
7:0      the allocation number modulo 256
=======  ============================================================

The first allocation after reset is number 0, and only completed
allocations are counted. An allocation that ends in a share error still
writes its rows, with GRANTED and BLOCKS zero and OCC equal to the start
level. At the start of an allocation the scheduler reads the previous
allocation's row of each pipe. The first allocation after reset takes OCC as zero, since
the SRAM holds no valid row yet. Then

* ``start = max(0, OCC - DRAIN)``
* ``room = max(0, BUF_SIZE - start)``
* after the allocation, ``OCC = start + GRANTED``.

Allocation
~~~~~~~~~~

Each evaluation lane keeps a remaining budget and a floor, both 24 bits. With
four lanes, lane p serves pipe p.

1. The shares are checked: if ``SHARE0 + .. + SHARE3 > IF_CELLS`` (invalid
   pipes counted as zero), no pipe gets a block, ``STATUS.SHARE_ERR`` rises
   and the allocation goes straight to the map and signaling with zero
   blocks.
2. Each valid pipe's lane is loaded with ``budget = SHARE`` and
   ``floor = max(0, SHARE - room)``.
3. Step phase. In every cycle each lane computes ``budget - CELLS`` and
   ``budget - CELLS - floor`` side by side. When the second is not negative
   the lane grants one block and takes the first as its new budget.
   Otherwise, or when the pipe holds 128 blocks, the lane stops.
4. Leftover pass. The pool is ``IF_CELLS`` less all cells granted. One lane
   per cycle, in pipe order 0 to 3, receives
   ``hand = min(pool, room - granted)`` and the pool shrinks by that amount.
   An invalid pipe gets no hand. A pipe that already holds 128 blocks still
   takes its hand, and those cells stay unused.
5. Second step phase. Each lane is loaded with ``budget = hand`` and
   ``floor = 0`` and steps as in 3, under the same cap of 128 blocks.
6. Pacing. For each pipe with N blocks, ``interval = floor(IF_LENGTH / N)``.
   Block j of the pipe is due at ``j * interval`` cycles after the tick.
7. Frame map. The entries are written in order of due time, the lower pipe
   first on a tie, one entry per cycle to addresses 0 to M-1, where M is the
   total block count (at most 512).
8. History rows are written, the staged signaling is loaded, and the bank's
   ready flag is set.

The allocation time is the number of cycles from the start to the setting of
the ready flag. ``ALLOC_CYCLES`` holds the last and ``ALLOC_MAX`` the longest
since reset. With four lanes the worst case is 823 cycles, within the limit
of 1,024: 13 cycles of descriptor and history reads, up to 130 of the first
step phase, 7 of the leftover pass, up to 130 of the second, 25 for the
dividers, 513 for the merge and 5 to finish. ALLOC_CYCLES counts from the
cycle after the tick through the cycle that sets the ready flag. A tick or
``SCHED_EN`` falling aborts the allocation; an aborted allocation does not
set the ready flag, and the history rows of allocation n count only once it
completes.

The sizing parameter ``SCHED_LANES`` (in ``yeppoon_pkg``) accepts 2, 4 and 8.
With two lanes, each lane serves pipes p and p+2 one after the other, so the
step phases take twice as long. With eight lanes two lanes serve a pipe and
test one and two blocks ahead in the same cycle, so a pipe can take two blocks
per cycle. The granted blocks are the same in every case.

Size
~~~~

The planned size is about 31,000 cells with scan at four lanes. The size
ceiling of the sign-off limits is 62,000 cells, twice the planned size,
because synthesis settings alone move the count by about half. At the RTL
freeze synthesis gives 35,190 logic cells at four lanes, ABC's buffers not
counted (run synth_adders): 13.5% over the plan. The first full synthesis was
7.7% over (run cell_count), with the scheduler the largest unit at about
10,400 cells; the Kogge-Stone adders that its budget step needs to meet
115 MHz at the slow corner added 1,985 cells more. Two lanes would take about
420 cells off but exceed the allocation limit of 1,024 cycles, so the design
keeps four.

Frame-map entry
~~~~~~~~~~~~~~~

=======  ============================================
bits     field
=======  ============================================
31:30    pipe
29:27    code rate of the pipe
26:24    zero
23:0     due time, core cycles after the frame tick
=======  ============================================

Output formatter
----------------

Output clock and byte slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``out_clk`` is ``clk_core`` divided by two (57.5 MHz), driven by a divider
flip-flop next to the output registers. Every output register loads at the
core edge at which ``out_clk`` falls, so the pins change half an output
period before the rising edge at which the modulator samples them. Each
output period is one byte slot.

In a slot without a byte every bus pin is low.

=====================  =====================================================
pin                    meaning in a slot
=====================  =====================================================
``out_valid``          the slot carries a byte
``out_data[7:0]``      the byte
``out_sig_strobe``     the byte is signaling or frame map
``out_frame_start``    first byte of a signaling block (with the strobe) or
                       of a BB frame (without it)
``out_pipe_id[1:0]``   pipe of a BB frame byte, zero for signaling
=====================  =====================================================

Signaling block
~~~~~~~~~~~~~~~

At each frame tick the formatter sends a signaling block of 14 bytes,
followed by M map entries of 4 bytes each, most significant byte first.

=======  =====================================================================
byte     field
=======  =====================================================================
0        IF number: ticks since reset, modulo 256, the first tick being 1
1        flags: bit 0 EMPTY (no new map), bit 1 SHARE_ERR, other bits zero
2, 3     M, the number of map entries
4 .. 11  blocks of pipes 0 to 3, 16 bits each
12       code rates of pipes 0 and 1 (bits 6:4 and 2:0)
13       code rates of pipes 2 and 3 (bits 6:4 and 2:0)
=======  =====================================================================

The scheduler writes the staged set. The code rate fields carry the
descriptor's CODE_RATE as written, also for an invalid pipe. Ticks start
allocations only while ``SCHED_EN`` is set. The formatter holds both banks'
ready flags clear while ``SCHED_EN`` is clear, so a tick with ``SCHED_EN``
clear sends an EMPTY block, and a bank that an allocation made ready before
``SCHED_EN`` fell is never sent, also not by a tick in the first cycles after
``SCHED_EN`` is set again. In the cycle that selects it after a tick, the
formatter copies the staged set into a separate send set, so a following
allocation can load the next staged set while the current one is still
being sent. A tick that finds the next bank not ready sends a block
with EMPTY set, the IF number, and zero for every other field, and no map
entries. It also raises ``STATUS.EMPTY`` and restarts the scheduler.

From the rising edge of ``frame_tick`` at its pin to the first signaling
byte at the output pins takes at most 9 core cycles: up to 2 in the
synchroniser, 1 for the edge detection, 1 for the selection, up to 2 waiting
for the output phase, 1 output register, and the pad delays. The testbench
holds the simulated figure, without pad delays, to 8 cycles.

Signaling and map bytes are sent in every slot until they are all out,
whatever ``out_ready`` says. A tick that arrives while a signaling block is
still being sent starts the new block at once. The old one is cut short.

BB frame stream
~~~~~~~~~~~~~~~

After the map the formatter offers the packer the entries of its current
bank in order. An entry is due when the cycles since the tick reach its due
time. The packer starts a frame for the offered entry when the pipe's queue
holds a full data field or when the entry is due. For a pipe in soft reset it
builds a frame with no data (DFL of zero), so the modulator still receives
every block that the map announced.

Entries are offered only after the last map byte has gone out. A due entry
of a pipe that is not held but has nothing queued gives a frame with a DFL
of zero and a SYNCD of ``0xFFFF``. A ``frame_tick`` that is already high when
reset ends counts as a tick. A ``pps`` that is already high when reset ends
counts as a rising edge.

A tick that arrives inside a BB frame interrupts it: the signaling block and
map go out, and then the frame continues with its next byte, still for the
pipe and IF it belongs to and without ``out_frame_start``. Only that frame
may follow the map without ``out_frame_start``, and the first frame that
starts after the map is the new map's first entry. Entries of the old map
whose first byte has not reached the output pins when the tick arrives are
dropped and raise ``STATUS.MAP_DROP``. This includes a frame that the packer
had begun: its words are taken out of the formatter FIFO, and its queue
bytes stay in the queue for the pipe's next frame, since the packer pops
them only once the frame's first byte goes out.

A ready flag set in the cycle in which a tick is selected counts, so that
bank is sent. An allocation that would set it one cycle later is aborted and
the block is EMPTY, so a tick at least ``ALLOC_CYCLES`` + 1 cycles after the
one that started the allocation finds its bank ready. ``frame_tick`` and
``pps`` must stay high, and then low, for at least 2 core cycles.

``out_ready`` is a stop request from the modulator. It is synchronised, and
while its synchronised value is low the formatter sends no new BB frame
byte. The modulator must accept every byte with ``out_valid`` high, and at
most 4 BB frame bytes follow the first rising edge of ``out_clk`` at which
it samples ``out_ready`` low.

Packer throughput
~~~~~~~~~~~~~~~~~

The packer moves one 32-bit word into the formatter's FIFO in every cycle in
which a frame is open and the FIFO has room. Every frame starts on a word
boundary, and its last word carries the number of valid bytes (1 to 4). Two
counters measure this: ``PACK_WORDS`` counts words moved, and
``PACK_ELIGIBLE`` counts cycles with a frame open and room in the FIFO. Their
ratio is the figure ``packer_words_per_cycle``.

Host interface
--------------

The SPI slave works in mode 0 (data sampled on the rising edge of
``spi_sck`` and changed on the falling edge), most significant bit first.
Every transfer is 56 bits long while ``spi_cs_n`` is low.

======  ================================================================
bits    content
======  ================================================================
1       1 for a read, 0 for a write
15      register address
8       turnaround, ignored (``spi_miso`` low)
32      write data from the host, or read data to the host
======  ================================================================

A write takes effect when its 56th bit has arrived. A read is requested
after the 16th bit and samples the register during the turnaround byte.
Clocks after the 56th bit are ignored. A transfer cut short by ``spi_cs_n``
rising does nothing, and the next transfer starts cleanly, since the shift
register and bit counter are cleared while ``spi_cs_n`` is high. The host
must keep ``spi_cs_n`` high while ``rst_n`` is low and for 1 us after it
rises. A transfer that overlaps the core reset counts fewer than 56 bits and
is ignored. ``spi_miso`` is zero outside read data.

Registers
~~~~~~~~~

Addresses are register numbers. Every register but ``ID`` reads zero after
reset. Unused addresses and undefined bits read zero and ignore writes. A
write to an RO register is ignored unless its row says otherwise. The data
registers of ``MEM_CTRL`` read back as
written. ``IF_CELLS``, ``IF_LENGTH`` and ``DESC_SET`` are sampled at the start
of each allocation. Writes to the ``MEM_*`` registers while GO reads 1 are
ignored. When a STATUS bit is cleared in the cycle of a new event, the event
wins, and a counter cleared in the cycle of an event reads 1.

=======  ==============  ====  =================================================
address  name            type  content
=======  ==============  ====  =================================================
0x00     ID              RO    ``0x59543201``
0x01     CTRL            RW    bit 0 SCHED_EN
0x02     STATUS          W1C   sticky events, below
0x03     IRQ_EN          RW    bits 11:8 and 4:0, one for each ``STATUS`` bit,
                               the others read zero. ``irq`` is high while
                               ``STATUS & IRQ_EN`` is not zero
0x04     PIPE_RESET      RW    bits 3:0, soft reset of each pipe
0x05     IF_CELLS        RW    bits 23:0, cells in one IF
0x06     IF_LENGTH       RW    bits 23:0, core cycles in one IF, for pacing
0x07     DESC_SET        RW    bits 4:0, descriptor set in use
0x08     MEM_CTRL        RW    bit 31 GO (reads 1 while busy), bit 30 WRITE,
                               bit 28 HIST (0 selects ``u_desc``), bits 7:0 row
0x09     MEM_DATA_HI     RW    bits 63:32 of the row (47:32 for ``u_desc``).
                               A ``u_desc`` read sets bits 31:16 to zero
0x0A     MEM_DATA_LO     RW    bits 31:0 of the row
0x0B     ALLOC_CYCLES    RO    cycles of the last allocation
0x0C     ALLOC_MAX       RO    longest allocation since reset; a write clears it
0x0D     PACK_WORDS      RO    words moved by the packer; a write clears both
                               packer counters
0x0E     PACK_ELIGIBLE   RO    cycles with a frame open and FIFO room
0x0F     IF_COUNT        RO    frame ticks since reset
0x10     DESC_FLAGS      RO    bits 3:0, invalid descriptors in the last
                               allocation
0x11     PPS_ISCR        RO    ISCR at the last PPS rising edge
0x12     PPS_COUNT       RO    PPS rising edges since reset
0x14+p   QUEUE_LEVEL     RO    pipe p's queue level in bytes
0x20+4p  PKT_COUNT       RO    pipe p's committed units (16 bits, saturating)
0x21+4p  NULL_COUNT      RO    pipe p's deleted null packets
0x22+4p  DROP_COUNT      RO    pipe p's dropped packets (sync byte, cut)
0x23+4p  OVF_COUNT       RO    pipe p's packets discarded for a full queue
=======  ==============  ====  =================================================

A write to any of the four counters of a pipe clears all four.

``PACK_WORDS`` and ``PACK_ELIGIBLE`` are 32-bit counters that wrap, and
``irq`` comes from a register, one cycle after its STATUS bit.

``STATUS`` bits: 0 SHARE_ERR, 1 EMPTY, 2 DESC_ERR, 3 MAP_DROP, 4 PPS, 7:5 are
not used, 11:8 OVF per pipe. Each is set by its event and cleared by writing
a one.

``MEM_CTRL`` gives the host access to ``u_desc`` (read and write) and
``u_hist`` (read only, a write is ignored). The host writes the data
registers, then ``MEM_CTRL`` with GO. The access waits while the scheduler
uses the memory. It completes within 1,100 cycles while frame ticks are at
least 10 core cycles apart. Closer ticks, which the integration notes rule
out, hold a ``u_desc`` access until they stop. A read returns the row in
the data registers. The scheduler reads descriptors only in the first cycles
of an allocation, so a host write to the set in use takes effect from the
next allocation whose read comes after it. Hosts should write a set that is
not in use and then switch ``DESC_SET``.

Resets
------

=======================  =================================================
reset                    effect
=======================  =================================================
``rst_n`` low            the whole chip. Asserted at once, released
                         through one synchroniser per clock domain (the
                         SPI front end excepted)
pipe soft reset          receiver and mode adaptation of that pipe at once;
                         its queue is cleared once the packer is not inside
                         a frame of the pipe
``spi_cs_n`` high        the SPI shift register and bit counter
=======================  =================================================

Each domain leaves the chip reset two edges of its own clock after
``rst_n`` rises. A stream domain whose clock is stopped stays in reset until
the clock runs, and the rest of the chip runs on. In ``bist`` mode every
domain runs on ``clk_core`` and leaves reset on the same edge.

A pipe's soft reset holds its receiver and mode adaptation until the queue
has been cleared, even when the host clears ``PIPE_RESET`` before that. While
a pipe is held, its stream input is ignored, the packer starts frames for it
with no data, and the other pipes run on. After release the pipe starts
afresh: the next unit's CRC byte is zero, DNP is zero and SYNCD counts from
the cleared queue.

No port accepts a transfer while the logic behind it is in reset: stream
bits while the receiver is held, SPI transfers while the core is in reset,
and the output bus sends nothing until the first tick after reset.

Test modes
----------

=======  ===========  =========  ===========================================
mode     test_mode    scan_en    behaviour
=======  ===========  =========  ===========================================
func     0            0          operation
shift    1            1 or 0     scan shift (1) and capture (0), 25 MHz
bist     1            0          memory BIST at 115 MHz
=======  ===========  =========  ===========================================

With ``test_mode`` high the stream and SPI clocks are replaced by
``clk_core``. The four scan chains run from ``ts0_data`` .. ``ts3_data`` to
``out_data[0]`` .. ``out_data[3]``. The reset synchronisers are bypassed only
while ``test_mode`` and ``scan_en`` are both high.

The BIST starts when ``rst_n`` is released with ``test_mode`` high and
``scan_en`` low. It runs March C- (``up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
down(r1,w0) up(r0)``) over all eight macros at once with a data background
of all zeros for the ``0`` operations and all ones for the ``1`` operations.
Macros of 256 words skip the upper addresses. The pins then show:

===============================  =========================================
pin                              in test mode
===============================  =========================================
``bist_done``                    the march has finished (sticky)
``bist_fail``                    any macro failed
``out_data[7:4]``                fail of ``u_q3``, ``u_q2``, ``u_q1``, ``u_q0``
``out_valid``                    fail of ``u_hist``
``out_frame_start``              fail of ``u_desc``
``out_pipe_id[1]``, ``[0]``      fail of ``u_fmap0``, ``u_fmap1``
===============================  =========================================

A fail bit is sticky from the first miscompare. The run takes at most 6,000
core cycles from the release of ``rst_n`` to ``bist_done``. In ``func`` mode
``bist_done`` and ``bist_fail`` are low. The functional SRAM enables are held
low while ``test_mode`` is high.
