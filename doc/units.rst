Unit interfaces
===============

These are the ports between the core's units. Every unit is on ``clk_core``
unless a port says otherwise, resets are active low and asynchronous
(``rst_n``), and one-cycle events are called pulses. Widths use the constants
of ``yeppoon_pkg``. Every unit with clock gates (``mode_adapt``,
``pipe_queue``, ``bb_packer``, ``out_formatter``, ``reg_file`` and
``scheduler``) also has a ``scan_en`` input for its gates' test enable,
which the port tables below leave out except for the scheduler.

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - instance
     - module
     - notes
   * - ``u_core``
     - ``yeppoon_core``
     - under ``yeppoon_chip``, beside the pads
   * - ``u_core.u_clocks``
     - ``clock_reset``
     - synchronisers, clock muxes
   * - ``u_core.u_time``
     - ``timebase``
     - ISCR counter, PPS capture
   * - ``u_core.u_rx0..3``
     - ``ts_rx``
     - with ``u_fifo`` (``async_fifo``)
   * - ``u_core.u_adapt0..3`` ``mode_adapt``
     - 
     - 
   * - ``u_core.u_queue0..3`` ``pipe_queue``
     - 
     - 
   * - ``u_core.u_q0..3``
     - ``sram_512x64``
     - macro inside is ``u_macro``
   * - ``u_core.u_hist``
     - ``sram_256x64``
     - 
   * - ``u_core.u_desc``
     - ``sram_256x48``
     - 
   * - ``u_core.u_fmap0..1``
     - ``sram_512x32``
     - 
   * - ``u_core.u_packer``
     - ``bb_packer``
     - 
   * - ``u_core.u_sched``
     - ``scheduler``
     - lanes ``g_lane[l].u_lane``, dividers ``g_pace[p].u_divider``, gate ``u_lane_gate``
   * - ``u_core.u_format``
     - ``out_formatter``
     - 
   * - ``u_core.u_spi``
     - ``spi_slave``
     - 
   * - ``u_core.u_regs``
     - ``reg_file``
     - 
   * - ``u_core.u_bist``
     - ``mbist_ctrl``
     - 
   * - ``u_core.u_pins``
     - ``test_pin_mux``
     - 
   * - ``u_core.u_scan0..3``
     - ``scan_port``
     - kept buffer, the end of scan chain N

Pads are ``u_pad_<port>`` (bus bits as ``u_pad_out_data0``) and supply pads
``u_pad_vdd_<side>``, ``u_pad_vss_<side>``, ``u_pad_iovdd_<side>``,
``u_pad_iovss_<side>`` with side ``w``, ``n``, ``e`` or ``s``.

Wrappers
--------

``sync_2ff`` (``clk``, ``rst_n``, ``d``, ``q``): two flip-flops, the first
named ``stage1_reg`` and the second ``stage2_reg``, with parameter ``WIDTH``.
Only for single bits or Gray-coded values.

``clock_mux`` (``clk0``, ``clk1``, ``sel``, ``clk_out``): one
``sg13g2_mux2_2`` instance ``u_mux``. ``clock_gate`` (``clk``, ``enable``,
``test_enable``, ``clk_out``): one ``sg13g2_slgcp_1`` instance ``u_icg``.

``scan_port`` (``scan_out``): one kept ``sg13g2_buf_2`` instance ``u_tail``
with its input tied low. Scan insertion connects the last flip-flop of the
chain to that input.

SRAM wrappers ``sram_512x64``, ``sram_256x64``, ``sram_256x48``,
``sram_512x32`` (parameters fixed by the module; ``AW`` and ``DW`` below):

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - port
     - dir
     - width
     - meaning
   * - clk
     - in
     - 1
     - ``clk_core``, also ``A_BIST_CLK``
   * - rst_n
     - in
     - 1
     -
   * - test_mode
     - in
     - 1
     - holds ``A_MEN`` low
   * - req
     - in
     - 1
     - access in this cycle (from a register of the caller)
   * - we
     - in
     - 1
     - write
   * - addr
     - in
     - AW
     -
   * - wdata
     - in
     - DW
     - every bit written (``A_BM`` all ones)
   * - rdata
     - out
     - DW
     - capture register, loaded from ``A_DOUT`` in the cycle after any read (functional or BIST), else held
   * - rvalid
     - out
     - 1
     - pulse with new ``rdata``: two cycles after ``req``
   * - bist_en
     - in
     - 1
     - broadcast from ``mbist_ctrl``, registered once here
   * - bist_we
     - in
     - 1
     - ditto
   * - bist_re
     - in
     - 1
     - ditto
   * - bist_addr
     - in
     - 9
     - ditto; a 256-word wrapper ignores accesses with bit 8 set
   * - bist_bg
     - in
     - 1
     - ditto, the data background bit for writes
   * - bist_cmp
     - in
     - 1
     - ditto, compare ``rdata`` with ``bist_exp`` this cycle
   * - bist_exp
     - in
     - 1
     - ditto
   * - bist_fail
     - out
     - 1
     - sticky miscompare, cleared by reset

Timing: ``req`` in cycle t is sampled by the macro at the end of cycle t,
``A_DOUT`` settles in cycle t+1 and the capture register holds it in cycle
t+2, with ``rvalid`` high in that cycle. The BIST inputs are registered once
in the wrapper, so the controller sends ``bist_cmp`` and ``bist_exp`` three
cycles after the read that they check. ``A_DLY`` is tied high and
``A_BIST_BM`` to all ones.

clock_reset
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - port
     - dir
     - width
     - meaning
   * - clk_core
     - in
     - 1
     -
   * - ts_clk
     - in
     - 4
     - stream clocks from the pads
   * - spi_sck
     - in
     - 1
     -
   * - rst_n
     - in
     - 1
     - pin
   * - test_mode
     - in
     - 1
     - pin
   * - scan_en
     - in
     - 1
     - pin
   * - spi_cs_n
     - in
     - 1
     - pin
   * - pipe_hold
     - in
     - 4
     - pipe held in soft reset (core domain, from ``pipe_queue``)
   * - pps, frame_tick, out_ready
     - in
     - 1
     - pins
   * - ts_clk_int
     - out
     - 4
     - stream clocks, ``clk_core`` in test mode
   * - spi_clk_int
     - out
     - 1
     - ``spi_sck``, ``clk_core`` in test mode
   * - core_rst_n
     - out
     - 1
     - core reset, synchronised
   * - ts_rst_n
     - out
     - 4
     - stream domain resets, asserted by ``rst_n`` or ``pipe_hold``
   * - spi_clr_n
     - out
     - 1
     - SPI front-end clear: low while ``spi_cs_n`` is high or the core is in reset
   * - pps_sync, tick_sync, ready_sync
     - out
     - 1
     - synchronised levels
   * - bist_mode
     - out
     - 1
     - ``test_mode & ~scan_en``, static in a run

Each reset output comes from a ``sync_2ff`` on its own clock, with the raw
reset as asynchronous clear, and is bypassed to ``rst_n`` while ``test_mode``
and ``scan_en`` are both high. ``spi_clr_n`` is bypassed the same way.

timebase
--------

``clk``, ``rst_n``, ``pps_sync`` in; ``iscr[21:0]`` (free-running count of
core cycles), ``pps_iscr[21:0]``, ``pps_count[31:0]``, ``pps_event`` (pulse)
out.

ts_rx and async_fifo
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - port
     - dir
     - width
     - meaning
   * - ts_clk
     - in
     - 1
     - ``ts_clk_int[p]``
   * - ts_rst_n
     - in
     - 1
     -
   * - ts_data, ts_valid, ts_sync
     - in
     - 1
     - pins
   * - clk
     - in
     - 1
     - ``clk_core``
   * - rst_n
     - in
     - 1
     - ``core_rst_n``
   * - clear
     - in
     - 1
     - synchronous clear of the read side (pipe held)
   * - fifo_valid
     - out
     - 1
     - a byte is available
   * - fifo_data
     - out
     - 8
     -
   * - fifo_sop
     - out
     - 1
     - the byte started a packet
   * - fifo_pop
     - in
     - 1
     - take it in this cycle

``async_fifo`` has 8 entries of 9 bits, binary and Gray pointers of 4 bits,
and one ``sync_2ff`` of width 4 for each pointer crossing. The read side
clears its pointer and synchronised write pointer on ``clear``.

mode_adapt
----------

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - port
     - dir
     - width
     - meaning
   * - clk, rst_n
     - in
     - 1
     -
   * - hold
     - in
     - 1
     - pipe held: synchronous clear of all state
   * - fifo_valid, fifo_data, fifo_sop
     - in
     -
     - from ``ts_rx``
   * - fifo_pop
     - out
     - 1
     -
   * - iscr
     - in
     - 22
     -
   * - free_words
     - in
     - 10
     - from ``pipe_queue``
   * - wr_valid
     - out
     - 1
     - a word to write, held until ``wr_ready``
   * - wr_data
     - out
     - 64
     -
   * - wr_ready
     - in
     - 1
     -
   * - commit
     - out
     - 1
     - pulse: the unit is complete, after its last word was accepted
   * - rewind
     - out
     - 1
     - pulse: drop the uncommitted words
   * - pkt_event, null_event, drop_event, ovf_event
     - out
     - 1
     - pulses for the counters

pipe_queue
----------

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - port
     - dir
     - width
     - meaning
   * - clk, rst_n
     - in
     - 1
     -
   * - soft_reset
     - in
     - 1
     - ``PIPE_RESET[p]``
   * - packer_in_frame
     - in
     - 1
     - the packer is inside a frame of this pipe
   * - hold
     - out
     - 1
     - ``soft_reset`` or a clear still pending
   * - wr_valid, wr_data, wr_ready, commit, rewind
     -
     -
     - from ``mode_adapt``
   * - free_words
     - out
     - 10
     -
   * - level
     - out
     - 13
     - queue level in bytes
   * - frame_begin
     - in
     - 1
     - pulse: set the fetch pointer to the read pointer's word
   * - fetch
     - in
     - 1
     - read the next word from the fetch pointer
   * - fetch_valid
     - out
     - 1
     - pulse: ``fetch_data`` holds the word, 2 cycles after ``fetch``
   * - fetch_data
     - out
     - 64
     -
   * - pop
     - in
     - 1
     - the packer consumed ``pop_bytes`` bytes in this cycle
   * - pop_bytes
     - in
     - 5
     - 1 to 4, or up to 26 when a frame's first byte leaves
   * - unit_offset
     - out
     - 8
     - read pointer's byte offset into its 192-byte unit
   * - mem_req, mem_we, mem_addr[8:0], mem_wdata[63:0]
     - out
     -
     - to ``u_qN``
   * - mem_rdata[63:0], mem_rvalid
     - in
     -
     - from ``u_qN``

bb_packer
---------

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - port
     - dir
     - width
     - meaning
   * - clk, rst_n
     - in
     - 1
     -
   * - entry_valid
     - in
     - 1
     - the formatter offers a map entry
   * - entry_pipe
     - in
     - 2
     -
   * - entry_rate
     - in
     - 3
     - code rate
   * - entry_due
     - in
     - 1
     - the entry is due now
   * - entry_take
     - out
     - 1
     - pulse: the packer starts this entry's frame
   * - frame_started
     - in
     - 1
     - pulse: the frame's first byte leaves; its held pops go to the queue
   * - frame_abort
     - in
     - 1
     - pulse: a tick drops the frame before its first byte left
   * - queue_level
     - in
     - 4x13
     - per pipe
   * - queue_unit_offset
     - in
     - 4x8
     -
   * - pipe_hold
     - in
     - 4
     -
   * - frame_begin, fetch, pop
     - out
     - 4
     - each, to each ``pipe_queue``
   * - pop_bytes
     - out
     - 5
     - shared
   * - fetch_valid
     - in
     - 4
     -
   * - fetch_data
     - in
     - 4x64
     -
   * - in_frame
     - out
     - 4
     - per pipe
   * - word_valid
     - out
     - 1
     - to the formatter FIFO
   * - word_data
     - out
     - 32
     - bytes most significant first
   * - word_first
     - out
     - 1
     - first word of a frame
   * - word_last
     - out
     - 1
     -
   * - word_bytes
     - out
     - 3
     - valid bytes, 1 to 4, on the last word (4 otherwise)
   * - word_pipe
     - out
     - 2
     -
   * - word_ready
     - in
     - 1
     - FIFO room; a word is moved when valid and ready
   * - words_event
     - out
     - 1
     - pulse: a word moved
   * - eligible_event
     - out
     - 1
     - pulse: a frame is open and the FIFO has room

scheduler
---------

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - port
     - dir
     - width
     - meaning
   * - clk, rst_n
     - in
     - 1
     -
   * - test_mode, scan_en
     - in
     - 1
     - for the lanes' clock gate
   * - sched_en
     - in
     - 1
     - ``CTRL.SCHED_EN``
   * - if_cells
     - in
     - 24
     -
   * - if_length
     - in
     - 24
     -
   * - desc_set
     - in
     - 5
     - ``if_cells``, ``if_length`` and ``desc_set`` are registered at the
       start of each allocation
   * - tick
     - in
     - 1
     - pulse from the formatter at each tick
   * - target_bank
     - in
     - 1
     - the bank to write (the one not being sent)
   * - desc_*, hist_*
     - out/in
     -
     - ``req``, ``we``, ``addr``, ``wdata`` out and ``rdata``, ``rvalid`` in, to ``u_desc`` and ``u_hist``
   * - host_req
     - in
     - 1
     - pulse from ``reg_file``: a ``MEM_CTRL`` access
   * - host_we, host_hist
     - in
     - 1
     -
   * - host_row
     - in
     - 8
     -
   * - host_wdata
     - in
     - 64
     -
   * - host_done
     - out
     - 1
     - pulse
   * - host_rdata
     - out
     - 64
     - valid in the ``host_done`` cycle
   * - map_we
     - out
     - 1
     - frame-map write
   * - map_bank
     - out
     - 1
     -
   * - map_addr
     - out
     - 9
     -
   * - map_wdata
     - out
     - 32
     -
   * - stage_load
     - out
     - 1
     - pulse: load the staged signaling
   * - stage_blocks
     - out
     - 4x16
     -
   * - stage_total
     - out
     - 16
     -
   * - stage_rates
     - out
     - 4x3
     -
   * - stage_share_err
     - out
     - 1
     -
   * - bank_done
     - out
     - 1
     - pulse, after the last map write: set ``map_bank``'s ready flag
   * - alloc_cycles
     - out
     - 12
     - last allocation
   * - share_err_event, desc_err_event
     - out
     - 1
     - pulses
   * - desc_flags
     - out
     - 4
     -

out_formatter
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - port
     - dir
     - width
     - meaning
   * - clk, rst_n
     - in
     - 1
     -
   * - tick_sync
     - in
     - 1
     - synchronised ``frame_tick`` level
   * - ready_sync
     - in
     - 1
     - synchronised ``out_ready`` level
   * - sched_en
     - in
     - 1
     - ``CTRL.SCHED_EN``; the bank ready flags are held clear while it is
       clear, so a tick with it clear sends an EMPTY block
   * - tick
     - out
     - 1
     - pulse to the scheduler (edge detected)
   * - target_bank
     - out
     - 1
     - the bank not being sent
   * - map_we, map_bank, map_addr, map_wdata
     - in
     -
     - from the scheduler
   * - stage_*, bank_done
     - in
     -
     - from the scheduler
   * - fmap0_*, fmap1_*
     - out/in
     -
     - to ``u_fmap0`` and ``u_fmap1``
   * - entry_*
     - out/in
     -
     - to ``bb_packer``
   * - frame_started, frame_abort
     - out
     - 1
     - to ``bb_packer``
   * - word_*
     - in/out
     -
     - from ``bb_packer``; FIFO of 8 words inside
   * - out_clk
     - out
     - 1
     - divider flip-flop
   * - out_data
     - out
     - 8
     - output registers, before the test-mode pin mux
   * - out_valid, out_frame_start, out_sig_strobe
     - out
     - 1
     -
   * - out_pipe_id
     - out
     - 2
     -
   * - if_count
     - out
     - 32
     -
   * - empty_event, map_drop_event
     - out
     - 1
     - pulses

spi_slave and reg_file
----------------------

``spi_slave``: ``spi_clk`` (``spi_clk_int``), ``spi_clr_n``, ``spi_mosi`` in,
``spi_miso`` out; ``clk``, ``rst_n`` in; ``reg_req`` (pulse), ``reg_we``,
``reg_addr[14:0]``, ``reg_wdata[31:0]`` out; ``reg_rdata[31:0]``, ``reg_ack``
in. A request crosses to the core as a toggle through a ``sync_2ff``, with
the address and data held stable until the next transfer.

``reg_file`` holds the registers of the specification, the counters fed by
the unit pulses, and ``irq``. It answers ``reg_req`` with ``reg_ack`` and
``reg_rdata`` within 4 cycles, and holds ``reg_rdata`` from ``reg_ack`` until
the next ``reg_req``. ``spi_slave`` loads it into its shift register at the
24th rising edge of ``spi_sck``.

mbist_ctrl
----------

``clk``, ``rst_n``, ``bist_mode`` in; ``bist_en``, ``bist_we``, ``bist_re``,
``bist_addr[8:0]``, ``bist_bg``, ``bist_cmp``, ``bist_exp`` out to all
wrappers; ``fail[7:0]`` in (``u_q0``..``u_q3``, ``u_hist``, ``u_desc``,
``u_fmap0``, ``u_fmap1``); ``done``, ``any_fail`` out.

test_pin_mux
------------

Selects, with ``test_mode``, between the formatter's outputs and the test
functions of the specification's section Test modes: scan outs on
``out_data[3:0]``, fail bits on the other bus pins, ``bist_done`` and
``bist_fail``.

