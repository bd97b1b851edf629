Interface
=========

The chip has 44 signal pads and 16 supply pads. Four serial transport
streams come in on the west and north sides, the modulator's byte bus goes
out on the east side, and the host reaches the registers over SPI on the
south side. Frame formats, the SPI transfer and the behaviour of each unit
are given in the specification. This page gives what is seen at the pins and
registers, and the outcome wherever two requests can meet.

Ports
-----

Every output pad drives the 10 pF board load in 4.11 ns rising and 3.91 ns
falling at the slow corner. Windows are at the pins, in ``func`` unless stated.
``tsN`` stands for ``ts0`` to ``ts3``, the pipes 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 20 5 7 18 16 34

   * - port
     - dir
     - side
     - pad cell
     - clock
     - timing window
   * - ``ts0_clk``, ``ts1_clk``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - own clock
     - up to 54 MHz
   * - ``ts2_clk``, ``ts3_clk``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - own clock
     - up to 54 MHz
   * - ``tsN_data``, ``tsN_valid``, ``tsN_sync`` (``ts0``, ``ts1`` west,
       ``ts2``, ``ts3`` north)
     - in
     - west, north
     - ``sg13g2_IOPadIn``
     - ``tsN_clk`` rising
     - valid from 4 ns before to 2 ns after the edge. In test mode
       ``tsN_data`` is the input of scan chain N.
   * - ``pps``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - asynchronous
     - synchronised, at most 8 ns to the first flip-flop
   * - ``frame_tick``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - asynchronous
     - synchronised, at most 8 ns to the first flip-flop
   * - ``irq``
     - out
     - north
     - ``sg13g2_IOPadOut30mA``
     - ``clk_core``, asynchronous to the board
     - at most 8 ns from the last flip-flop, 10 pF
   * - ``bist_done``, ``bist_fail``
     - out
     - north
     - ``sg13g2_IOPadOut30mA``
     - ``clk_core``, asynchronous to the board
     - at most 8 ns from the last flip-flop, 10 pF. Low in ``func``.
   * - ``out_data[7:0]``
     - out
     - east
     - ``sg13g2_IOPadOut30mA``
     - ``out_clk`` rising
     - valid from 3 ns before to 2 ns after the edge, 10 pF. In test mode
       bits 3:0 are the outputs of scan chains 0 to 3 and bits 7:4 the
       fail bits of ``u_q3`` to ``u_q0``.
   * - ``out_valid``, ``out_frame_start``, ``out_sig_strobe``
     - out
     - east
     - ``sg13g2_IOPadOut30mA``
     - ``out_clk`` rising
     - as ``out_data``. In test mode ``out_valid`` is the fail bit of
       ``u_hist`` and ``out_frame_start`` that of ``u_desc``.
   * - ``out_pipe_id[1:0]``
     - out
     - east
     - ``sg13g2_IOPadOut30mA``
     - ``out_clk`` rising
     - as ``out_data``. In test mode bit 1 is the fail bit of ``u_fmap0``
       and bit 0 that of ``u_fmap1``.
   * - ``out_clk``
     - out
     - east
     - ``sg13g2_IOPadOut30mA``
     - ``clk_core`` divided by 2
     - 57.5 MHz, 10 pF
   * - ``out_ready``
     - in
     - east
     - ``sg13g2_IOPadIn``
     - asynchronous
     - synchronised, at most 8 ns to the first flip-flop
   * - ``spi_sck``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - own clock
     - up to 25 MHz, runs only during a transfer
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - ``spi_sck`` rising
     - valid from 10 ns before to 10 ns after the edge
   * - ``spi_miso``
     - out
     - south
     - ``sg13g2_IOPadOut30mA``
     - ``spi_sck`` falling
     - changes after the falling edge, valid 10 ns before the next rising
       edge, 10 pF
   * - ``clk_core``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - own clock
     - 115 MHz in ``func`` and ``bist``, 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - asynchronous
     - asserted at once, at most 8 ns to the first flip-flop
   * - ``test_mode``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - static
     - changed only while ``rst_n`` is low
   * - ``scan_en``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - ``clk_core`` in ``shift``, static otherwise
     - in ``shift`` valid from 10 ns before to 10 ns after the edge

In ``shift`` every pin is timed against ``clk_core`` at 40 ns, inputs valid
from 10 ns before to 10 ns after the rising edge and outputs valid 10 ns
before it. In ``bist`` every pin except ``clk_core`` and ``rst_n`` is
static. The supply pads are listed in the integration notes.

Output bus
~~~~~~~~~~

Each period of ``out_clk`` is one byte slot, and the pins change only at the
falling edge of ``out_clk``. A slot with ``out_valid`` low carries no byte.
``out_ready`` is a stop request for BB frame bytes only. At most 4 BB frame
bytes follow the first rising edge of ``out_clk`` at which the modulator
samples ``out_ready`` low, and signaling and map bytes are sent whatever
``out_ready`` says. The bus sends nothing until the first frame tick after
reset.

Registers
---------

The host reaches the registers over SPI in mode 0 with 56-bit transfers
(the specification, section Host interface). Addresses are register numbers.
Every register but ``ID`` reads zero after reset. Unused addresses read zero
and ignore writes. A write to an RO register is ignored unless its row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 18 7 65

   * - address
     - name
     - type
     - content
   * - 0x00
     - ``ID``
     - RO
     - ``0x59543201``
   * - 0x01
     - ``CTRL``
     - RW
     - bit 0 ``SCHED_EN``
   * - 0x02
     - ``STATUS``
     - W1C
     - sticky events, below
   * - 0x03
     - ``IRQ_EN``
     - RW
     - bits 11:8 and 4:0, one for each ``STATUS`` bit, the others read
       zero. ``irq`` is high while ``STATUS & IRQ_EN`` is not zero.
   * - 0x04
     - ``PIPE_RESET``
     - RW
     - bits 3:0, soft reset of each pipe
   * - 0x05
     - ``IF_CELLS``
     - RW
     - bits 23:0, cells in one IF
   * - 0x06
     - ``IF_LENGTH``
     - RW
     - bits 23:0, core cycles in one IF, for pacing
   * - 0x07
     - ``DESC_SET``
     - RW
     - bits 4:0, descriptor set in use
   * - 0x08
     - ``MEM_CTRL``
     - RW
     - bit 31 ``GO`` (reads 1 while busy), bit 30 ``WRITE``, bit 28
       ``HIST`` (0 selects ``u_desc``), bits 7:0 row
   * - 0x09
     - ``MEM_DATA_HI``
     - RW
     - bits 63:32 of the row (47:32 for ``u_desc``). A ``u_desc`` read
       sets bits 31:16 to zero.
   * - 0x0A
     - ``MEM_DATA_LO``
     - RW
     - bits 31:0 of the row
   * - 0x0B
     - ``ALLOC_CYCLES``
     - RO
     - cycles of the last allocation
   * - 0x0C
     - ``ALLOC_MAX``
     - RO
     - longest allocation since reset, cleared by a write
   * - 0x0D
     - ``PACK_WORDS``
     - RO
     - words moved by the packer. A write clears both packer counters.
   * - 0x0E
     - ``PACK_ELIGIBLE``
     - RO
     - cycles with a frame open and room in the formatter FIFO
   * - 0x0F
     - ``IF_COUNT``
     - RO
     - frame ticks since reset
   * - 0x10
     - ``DESC_FLAGS``
     - RO
     - bits 3:0, invalid descriptors in the last allocation
   * - 0x11
     - ``PPS_ISCR``
     - RO
     - ISCR at the last rising edge of ``pps``
   * - 0x12
     - ``PPS_COUNT``
     - RO
     - rising edges of ``pps`` since reset. A ``pps`` that is already high
       when reset ends counts as a rising edge.
   * - 0x14 + p
     - ``QUEUE_LEVEL``
     - RO
     - pipe p's queue level in bytes
   * - 0x20 + 4p
     - ``PKT_COUNT``
     - RO
     - pipe p's committed units (16 bits, saturating)
   * - 0x21 + 4p
     - ``NULL_COUNT``
     - RO
     - pipe p's deleted null packets
   * - 0x22 + 4p
     - ``DROP_COUNT``
     - RO
     - pipe p's dropped packets (wrong sync byte or cut short)
   * - 0x23 + 4p
     - ``OVF_COUNT``
     - RO
     - pipe p's packets discarded for a full queue

A write to any of the four counters of a pipe clears all four.

==========  ============  ==========================================================
``STATUS``  name          set when
==========  ============  ==========================================================
bit 0       SHARE_ERR     the pipes' shares exceed ``IF_CELLS``
bit 1       EMPTY         a tick found the next bank not ready or ``SCHED_EN`` clear
bit 2       DESC_ERR      an allocation found an invalid descriptor
bit 3       MAP_DROP      a tick dropped map entries not yet at the pins
bit 4       PPS           a rising edge of ``pps``
bits 11:8   OVF           pipe 0 to 3 discarded a packet for a full queue
==========  ============  ==========================================================

Every other bit reads zero. A bit is set by its event and cleared by writing
a one to it.

Where requests meet
-------------------

The cases below are every place where two requests can meet on one address,
memory or output slot. Each row gives the outcome, or says that the order is
free, in which case the testbench must accept either result.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - Mode adaptation writes a queue word in the cycle the packer reads the
       same queue.
     - The packer's read takes the port. The write waits in a one-word
       holding register and goes in the next cycle, because the packer reads
       a queue at most every other cycle. The packer reads only committed
       words, and mode adaptation writes only free words, which hold no
       unread byte, so the two never touch the same word.
   * - A packet starts while its queue has fewer than 24 free words.
     - The whole packet is discarded while the FIFO is still drained, and it
       is counted in ``OVF_COUNT`` and ``STATUS.OVF``. A null packet
       discarded this way is not counted in ``NULL_COUNT`` or DNP. Nothing
       already in the queue is overwritten.
   * - A host access through ``MEM_CTRL`` and the scheduler's access to
       ``u_desc`` or ``u_hist`` in the same cycle.
     - The scheduler goes first and the host access waits, and ``GO``
       reads 1 until the access completes. It completes within 1,100 cycles
       while frame ticks are at least 10 core cycles apart. Closer ticks,
       which the integration notes rule out, hold a ``u_desc`` access until
       they stop.
   * - The host writes a descriptor of the set in use during an allocation.
     - The scheduler reads descriptors only in the first cycles of an
       allocation. The write takes effect from the next allocation whose
       read comes after it. Hosts should write a set that is not in use and
       then switch ``DESC_SET``.
   * - The host reads a ``u_hist`` row while an allocation writes it.
     - The order is free. The host gets the row as it was before or after
       that allocation's write. A host write to ``u_hist`` is ignored.
   * - The host writes ``DESC_SET``, ``IF_CELLS`` or ``IF_LENGTH`` during an
       allocation.
     - The running allocation keeps the values it started with. The new
       value is used from the next allocation.
   * - The host writes ``MEM_CTRL``, ``MEM_DATA_HI`` or ``MEM_DATA_LO``
       while ``GO`` reads 1.
     - The write is ignored, and the running access completes with the
       values it started with.
   * - A frame tick while the scheduler is writing the bank that is not
       being sent.
     - The scheduler only ever writes the bank that is not being sent, and a
       tick swaps banks only when the next bank's ready flag and ``SCHED_EN``
       are set. Otherwise the tick does not swap. The formatter sends a signaling block
       with ``EMPTY`` and no map entries, ``STATUS.EMPTY`` is set, and the
       scheduler aborts and starts again on the same bank.
   * - ``SCHED_EN`` is set again after an allocation had finished before
       it fell, with a frame tick close to the ``CTRL`` write.
     - Both ready flags are held clear while ``SCHED_EN`` is clear, so the
       finished bank is never sent. A tick before the write takes effect
       finds ``SCHED_EN`` clear, and one after it aborts the allocation
       that ``SCHED_EN`` rising started. Either way the block is EMPTY and
       ``STATUS.EMPTY`` is set.
   * - The scheduler's last write to a bank ends in the cycle in which a
       tick is selected.
     - A ready flag set in the cycle in which a tick is selected counts, so
       that bank is sent. An allocation that would set it one cycle later is
       aborted and the block is EMPTY, so a tick at least
       ``ALLOC_CYCLES`` + 1 cycles after the one that started the allocation
       finds its bank ready.
   * - A frame tick while a signaling block or its map is being sent.
     - The new block starts at once and the old one is cut short.
   * - A frame tick inside a BB frame.
     - The signaling block and map go out first. The frame then continues
       with its next byte, for the pipe and IF it belongs to and without
       ``out_frame_start``. The first frame that starts after the map is the
       new map's first entry. Entries of the old map whose first byte has not
       reached the pins are dropped and set ``STATUS.MAP_DROP``, a frame
       that the packer had begun among them. Its queue bytes stay queued
       for the pipe's next frame.
   * - ``out_ready`` is low while signaling or map bytes are due.
     - They are sent in every slot regardless. ``out_ready`` holds back
       only BB frame bytes.
   * - A frame tick while the core is in reset, or before any allocation
       has ended.
     - A tick that ends while the core is in reset is not seen, and one
       that is still high when reset ends counts as a tick. A tick that
       comes before the first allocation after reset has ended
       (``SCHED_EN`` still low, or its first allocation still running)
       finds no bank ready and is handled as an unfinished allocation
       above. The first tick after reset carries IF number 1.
   * - An SPI transfer while ``rst_n`` is low or the core is in reset.
     - The SPI shift register and bit counter are held clear, so the
       transfer counts fewer than 56 bits and does nothing, as a transfer
       cut short by ``spi_cs_n``. The host must keep ``spi_cs_n`` high
       during ``rst_n`` and for 1 us after it rises.
   * - An SPI transfer during a pipe's soft reset.
     - It is carried out normally. The register file is not part of a
       pipe's soft reset.
   * - ``PIPE_RESET[p]`` is set while the packer is inside a frame of pipe p.
     - The receiver and mode adaptation of pipe p are held at once, and a
       packet they were writing is lost. The packer finishes its frame from
       the committed data, and only then are the queue pointers cleared.
       Frames of pipe p that start while it is held carry no data (DFL of
       zero).
   * - ``PIPE_RESET[p]`` is cleared before the queue has been cleared.
     - The receiver and mode adaptation stay held until the queue has been
       cleared. The pipe then starts afresh, with a zero CRC byte in its
       next unit, DNP of zero and SYNCD counted from the cleared queue.
   * - A ``STATUS`` bit is written with a one in the cycle its event occurs.
     - The event wins and the bit stays set.
   * - A counter is cleared by a write in the cycle it counts an event.
     - The clear comes first and the event is counted after it, so the
       counter reads 1.
   * - The host reads a counter, ``PPS_ISCR`` or ``PPS_COUNT`` as it
       changes.
     - Each register is read in one cycle, so the value is whole, but
       whether it is the old or the new one is free. ``PPS_ISCR`` and
       ``PPS_COUNT`` are read in two transfers and can straddle a ``pps``
       edge.
   * - A functional memory access in ``bist`` or ``shift``.
     - None reaches a macro. The wrappers hold the functional enable low
       while ``test_mode`` is high.
