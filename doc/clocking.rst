Clocking
========

The core runs on one clock, ``clk_core`` at 115 MHz, which enters on a south
pad near the middle of that side, where the clock root sits. The four stream
receivers run on their own stream clocks and the SPI front end on
``spi_sck`` as far as their crossings into the core. The modulator gets a
forwarded clock, ``out_clk``, made in the core from ``clk_core``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``clk_core``
     - pad ``clk_core``
     - 8.696 ns in ``func`` and ``bist``, 40 ns in ``shift``
   * - ``ts0_clk`` .. ``ts3_clk``
     - pads, asynchronous
     - 18.518 ns (54 MHz) at most
   * - ``spi_sck``
     - pad, asynchronous, runs only during a transfer
     - 40 ns (25 MHz) at most
   * - ``out_clk``
     - generated on the ``out_clk`` port, ``clk_core`` divided by 2
     - 17.392 ns

The stream clocks and ``spi_sck`` are asynchronous to ``clk_core`` and to
each other. Setup uncertainty is 0.26 ns and hold uncertainty 50 ps on every
clock. Setup is closed at the slow corner (1.08 V, 125 C) and hold at the
slow and fast corners, all with 5% OCV.

Output clock and phase
----------------------

A divider flip-flop on ``clk_core`` toggles at every core edge and drives the
``out_clk`` pad. It sits beside the output registers and uses the same pad
type into the same 10 pF load, so both see the same pad delay apart from the
rise and fall difference (4.11 ns rising, 3.91 ns falling at the slow
corner).

The output registers are also on ``clk_core``, but they load only at the core
edge at which ``out_clk`` falls. The modulator samples at the next rising
edge of ``out_clk``, one core period (8.696 ns) later, and the data stays
until one core period after that rising edge. Against the required window of
3 ns before to 2 ns after the rising edge, this gives the following at the
pins, before clock skew between the divider and the output registers:

=======  ============================  ========
check    available                     required
=======  ============================  ========
setup    8.696 ns, plus up to 0.20 ns  3.0 ns
hold     8.696 ns, less up to 0.20 ns  2.0 ns
=======  ============================  ========

Static timing does not know that the registers load on alternate edges. It
assumes a launch at every core edge, so it would check hold against a launch
at the same core edge that makes ``out_clk`` rise, and report a hold miss of
about 2 ns that cannot occur. The constraints therefore carry a hold
multicycle of one core cycle on these outputs, counted on the launching
clock, which moves the check to the real launch edge. Setup needs no
exception, because the tightest launch that the tool picks is the real one.
A testbench assertion checks that the output pins change only at core edges
where ``out_clk`` falls, which is what makes the exception safe.

Budgets at the pins
-------------------

Each window of the requirements becomes an input or output delay against the
clock at its pin.

.. list-table::
   :header-rows: 1

   * - interface
     - window at the pins
     - delay (min, max)
   * - ``tsN_data``, ``tsN_valid``, ``tsN_sync`` on ``tsN_clk``
     - valid 4 ns before to 2 ns after the rising edge
     - input 2.0 and 14.52 ns
   * - ``out_data``, ``out_valid``, ``out_frame_start``, ``out_pipe_id``,
       ``out_sig_strobe`` on ``out_clk``
     - valid 3 ns before to 2 ns after the rising edge, into 10 pF
     - output -2.0 and 3.0 ns
   * - ``spi_mosi``, ``spi_cs_n`` on ``spi_sck``
     - valid 10 ns before to 10 ns after the rising edge
     - input 10 and 30 ns
   * - ``spi_miso`` on ``spi_sck``
     - changes on the falling edge, valid 10 ns before the rising edge,
       into 10 pF
     - output 0 and 10 ns
   * - every pin in ``shift``, on ``clk_core`` at 40 ns
     - as for SPI
     - input 10 and 30 ns, output 0 and 10 ns
   * - ``pps``, ``frame_tick``, ``out_ready``, ``rst_n``, ``irq``,
       ``bist_done``, ``bist_fail``
     - asynchronous
     - maximum delay 8 ns

The input delays follow from the period. For the stream ports, data that is
valid 4 ns before the edge may change up to 18.518 - 4 = 14.52 ns after the
previous edge, and it holds 2.0 ns after the edge. SPI works the same way
with 40 - 10 = 30 ns and 10 ns.

A receiver's clock reaches its flip-flops through its own pad and local tree,
later than the data. That delay helps setup and eats hold, so the 2 ns hold
window, less 50 ps of uncertainty and the flip-flop's hold time, bounds the
insertion delay of each stream clock. Each stream clock tree is kept local to
its receiver in channel A or B for that reason.

``spi_miso`` is launched on the falling edge of ``spi_sck`` and sampled by
the host at the next rising edge. Half a period (20 ns) less the 10 ns output
delay leaves 10 ns for the ``spi_sck`` pad and tree, the flip-flop and the
4.11 ns output pad. Its hold is met by the half period.

The asynchronous pins are bounded by ``set_max_delay`` of at most 8 ns, pin
to first flip-flop for inputs and last flip-flop to pin for outputs. In
``bist`` every pin except ``clk_core`` and ``rst_n`` is static and bounded
the same way.

The 10 pF board load is above the output pad's Liberty limit of 2.63 pF at
the slow corner but inside its delay tables (2 to 30 pF). Each output pad's
``pad`` pin is therefore listed as a macro pin in the sign-off configuration,
with the board load as the reason, and the budgets use the table delays.

Memory clocks
-------------

Every SRAM read lands directly in a capture register in its wrapper, placed
against the macro's output pins. At the slow corner, clock to ``A_DOUT`` is
6.42 to 6.56 ns. The macros' input hold at that corner reaches 1.05 ns on
``A_DIN`` and ``A_BM`` and 0.85 ns on ``A_ADDR``, while their setup is
negative.

The macros' clock pins therefore get an insertion delay about 0.5 ns
shorter than the register leaves of ``clk_core``. The clock tree is built
with that target, and the paths on both sides gain from it:

.. list-table::
   :header-rows: 1

   * - path
     - balanced clocks
     - macro clock 0.5 ns early
   * - read, after 6.56 ns and 0.26 ns of uncertainty
     - 8.696 - 6.56 - 0.26 = 1.88 ns left for wire, setup and skew
     - 2.38 ns left
   * - hold at ``A_DIN`` and ``A_BM`` (1.05 + 0.05 ns)
     - launch clock-to-output and wire must exceed 1.10 ns
     - 0.60 ns
   * - hold at ``A_ADDR`` (0.85 + 0.05 ns)
     - 0.90 ns
     - 0.40 ns

These margins are before the 5% derates of sign-off, which take about
0.33 ns off the 6.56 ns access at the slow corner, and a little more on
the clock paths that the macro and its capture register do not share. Sign-off
times the path with them.

The write side loses the same 0.5 ns of setup, which costs little because the
macros' setup is negative. The BIST inputs are registered once in each
wrapper and gain in the same way. Nothing but the capture register may sit in
the read path, and the BIST compare slice reads that register, not
``A_DOUT``.

Clock gating
------------

A flip-flop spends about 3.7 uW at 115 MHz on its own clock pin at the
typical corner, whatever its data does, and the clock tree spends more to
drive that pin. Over the workload most wide registers load a new value in
well under 5% of the cycles (run record power_v1_1), so we stop their clock
when they do not load. Each gated group sits behind one ``clock_gate``
wrapper, and its always block then loads at every edge of the gated clock.
The enable shares below are the fraction of the workload in which each
enable is high, from ``make gate-shares`` on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 14 34 12

   * - group
     - flops
     - enable
     - share
   * - ``u_format.fifo_mem[i]``, a gate for each of 8 entries
     - 8 x 39
     - push while the write pointer is ``i``
     - 1.08%
   * - ``u_format`` staged signaling (``staged_*``)
     - 55
     - ``stage_load``
     - 0.003%
   * - ``u_format`` send set (``send_*``, ``send_empty``, ``if_count``)
     - 88
     - ``select``
     - 0.003%
   * - ``u_adaptN.word_reg``
     - 4 x 56
     - ``accept`` (the stored CRC byte) or ``data_byte``
     - 4.27%
   * - ``u_adaptN.wr_data_reg``
     - 4 x 64
     - ``data_byte`` that ends a word or the packet, without ``hold``
     - 0.54%
   * - ``u_queueN`` write buffer (``mem_wdata_reg``, ``buffer_addr_reg``)
     - 4 x 73
     - ``accept``
     - 0.54%
   * - ``u_packer.half[i]``, a gate for each of 8 halves
     - 8 x 32
     - half ``i`` written by an arriving word, outside the frame setup
     - 0.54%
   * - ``u_regs`` control registers (``CTRL``, ``PIPE_RESET``,
       ``IF_CELLS``, ``IF_LENGTH``, ``DESC_SET``), ``IRQ_EN``, memory
       access control and data
     - 58, 9, 10, 2 x 32
     - host write to those addresses, a finished memory read for the data
     - below 0.01%
   * - ``u_regs`` packet counters, a gate for each pipe
     - 4 x 64
     - the pipe's counter clear or any of its four count events
     - 0.025%
   * - ``u_sched`` per-pipe datapath outside the lanes
     - 731
     - ``start`` or any setup, pass, hand-over or settle step
     - 0.058%
   * - ``u_sched.blocks``
     - 32
     - ``start`` or the ``STEP`` state
     - 0.066%
   * - ``u_sched`` merge registers (``due``, ``left``, map address and data,
       ``map_count``)
     - 176
     - ``start``, a divider load or the ``MERGE`` state
     - 0.21%
   * - ``u_sched`` history write data, allocation statistics
     - 64, 21
     - ``sched_hist_write``, ``bank_done``
     - 0.012%, 0.003%

These 44 gates hold 2,904 flip-flops. The nine gates of release 1.1 (the
scheduler's lanes and the eight SRAM capture registers) stay as they were.

An enable is exact when it is high in every cycle in which some register of
the group would take a new value. Each one is built from its always block's
own conditions with their priority, so ``hold`` still wins over a write in
mode adaptation. Registers that also clear or count on other conditions
stay on the free clock (``wr_valid_reg``, ``last_word_reg``,
``buffer_valid_reg``), or have those events in their enable (the packet
counters). In mode adaptation the ISSY and DNP fields enter
``wr_data_reg`` with the packet's last byte from their own registers, so no
other byte loads ``word_reg`` or ``wr_data_reg``. The scheduler's three
wide gates are coarse: their enable is the OR of the state and step flags
under which any register of the group loads, and each register keeps its
own condition inside the always block. The read answer, the status and
interrupt bits and the counters that run every cycle (the ISCR,
``since_tick``) are not gated.

An enable comes from registers through at most five or six gate levels, and
none is taken from the budget step or another adder. The gate sits at a tap
that reaches it earlier than its registers by the delay of the tree below
it, and sign-off times that as gating setup. The largest branch, the 731
flip-flops of the scheduler's datapath gate, needs a few levels of buffers
below its gate, so its enable comes from flip-flops and state flags only.

Test enable
~~~~~~~~~~~

Every new gate has ``scan_en`` on its test enable, as the scheduler's lane
gate has, so every gated flip-flop shifts. In the capture cycle and in
``bist`` the gates follow their functional enables, and a flip-flop whose
gate is closed in capture keeps its value, which the pattern generator sees
as a hold. The gates of the SRAM capture registers keep ``test_mode``, so
every BIST read still lands in its capture register, and every functional
SRAM read still lands directly in the capture register with nothing in
between. No BIST path passes through a newly gated register.

Resets, chains and macro leads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Gated registers keep their asynchronous resets, which need no clock, so a
reset in mid-traffic clears them as before, and their release is timed as
recovery at each register as it was. A gate's latch has no reset and needs
none, since it takes its enable in every low phase of the clock. The reset
synchronisers, the stream
domains and the SPI front end are not gated, and the synchronisers' scan
bypass is unchanged. The chain stitching traces a register's clock through
gates to its root, so gated flip-flops stay in the ``clk_core`` domain and
the chains need no new lockup latch.

The placer puts each gate among its registers. Every group lies inside one
unit instance, with a gate for each pipe where the unit has four copies, so
no gate is cloned. The tree stage moves each gate to a tap of ``clk_core``
where its registers meet the free-running ones, as it did for the nine
gates before. Macro clock pins are never gated, and the macro leads are
measured against the mean of their partner registers, gated or not, so
their targets stay as above.

Clock tree
----------

Left to itself, the tree builder places the kit's largest buffer at every
level, and with a buffer every 100 um the ``clk_core`` tree of release 1.1
was 15 to 16 buffers deep (1,459 ``sg13g2_buf_16``) and spent 30.11 mW, as
much as all the registers' clock pins. We give it a sized set:

.. list-table::
   :header-rows: 1

   * - place
     - cell
     - reason
   * - root and trunk, every 200 um
     - ``sg13g2_buf_8``
     - 200 um of wire (about 38 fF) and two or three buffer inputs
   * - leaves, 8 sinks within 60 um
     - ``sg13g2_buf_4``
     - 8 clock pins (23.5 fF) and the cluster's wire, about 45 fF

The leaf is one size above the smallest that meets the typical corner's
150 ps, because at the slow corner an ``sg13g2_buf_2`` leaf already reached
0.173 ns before routing against the flow's 0.18 ns. The ``clk_core`` tree is
then 9 to 10 buffers deep, and the tree stage measures its power at the
typical corner with the gates' workload shares (``reports/4_cts_clock_power.txt``).
The attempts that led here are in run record power_tree.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - scheme
   * - ``tsN_clk`` to ``clk_core``
     - stream bytes with a packet start flag
     - 8-entry asynchronous FIFO of 9-bit entries, Gray-coded 4-bit
       pointers, one ``sync_2ff`` per pointer crossing
   * - ``spi_sck`` to ``clk_core``
     - register request
     - toggle through a ``sync_2ff``, with direction, address and write
       data held stable until the next transfer
   * - ``clk_core`` to ``spi_sck``
     - read data
     - held stable by the register file from its answer until the SPI side
       loads it
   * - ``spi_cs_n`` to the SPI front end
     - clear of the shift register and bit counter
     - asynchronous clear, released by ``spi_cs_n`` falling and timed as
       recovery against ``spi_sck``
   * - pins to ``clk_core``
     - ``pps``, ``frame_tick``, ``out_ready``
     - ``sync_2ff`` on each level, edge detection after the second stage
   * - ``clk_core`` to ``tsN_clk``
     - pipe hold (soft reset)
     - asserts the stream domain's reset asynchronously from a flip-flop,
       released through that domain's synchroniser
   * - ``rst_n`` to every domain
     - reset
     - asynchronous assertion, release through a ``sync_2ff`` on the
       domain's own clock

At 54 MHz a stream byte arrives every 148 ns, about 17 core cycles, so the
FIFO never holds more than a few bytes. For an SPI read, the address is
complete at the 16th rising edge of ``spi_sck`` and the first read-data bit
leaves after the 24th, 340 ns or 39 core cycles later. The request needs up
to 3 cycles through its synchroniser and the register file answers within 4,
so the read data has been stable for about 30 core cycles when the SPI side
takes it. This margin is why the data bus crosses without a synchroniser.

Resets
------

``rst_n`` is asserted asynchronously and released through one synchroniser per
clock domain. Each domain leaves reset two edges of its own clock after
``rst_n`` rises. The SPI front end has no such synchroniser, because
``spi_sck`` runs only during a transfer.

.. list-table::
   :header-rows: 1

   * - domain
     - asserted by
     - released
   * - ``clk_core``
     - ``rst_n`` low
     - two ``clk_core`` edges after ``rst_n`` rises
   * - ``tsN_clk``
     - ``rst_n`` low, or pipe N held in soft reset
     - two ``tsN_clk`` edges after both have ended
   * - SPI front end
     - ``spi_cs_n`` high, or the core in reset
     - ``spi_cs_n`` falling

A stream domain whose clock is stopped stays in reset until that clock runs.
Its pipe then receives nothing, and the rest of the chip runs on. The SPI
clear is released by ``spi_cs_n`` falling, timed as recovery against the
first rising edge of ``spi_sck``. The host must keep ``spi_cs_n`` high while
``rst_n`` is low and for 1 us after it rises. The effect of each reset, the
pipe's soft reset included, is given in the specification, section Resets.

Frame-tick latency
------------------

From the rising edge of ``frame_tick`` at its pin to the first signaling byte
at the output pins takes at most 9 core cycles, 78.3 ns.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - synchroniser, sampling and second stage
     - up to 2
   * - edge detection
     - 1
   * - selection, with the copy of the staged signaling to the send set
     - 1
   * - wait for the output phase
     - up to 2
   * - output register
     - 1
   * - total in the core
     - up to 7

The remaining 2 cycles (17.4 ns) cover the input pad, about 1 ns at the slow
corner, and the 4.11 ns output pad with the clock insertion and
clock-to-output of the output register.

Test-mode clocking
------------------

With ``test_mode`` high, ``clock_mux`` cells put the four stream domains and
the SPI domain on ``clk_core``. The muxes are plain cells, so ``test_mode``
must be static while clocks run.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - every clock from its own pin
   * - ``shift``
     - 1
     - 1 for shift, 0 for capture
     - ``clk_core`` at 25 MHz, every domain on it
   * - ``bist``
     - 1
     - 0
     - ``clk_core`` at 115 MHz, every domain on it

The reset synchronisers are bypassed only while ``test_mode`` and
``scan_en`` are both high, so during shift ``rst_n`` drives the resets
directly and the tester controls them. In ``bist`` the synchronisers stay in
place and all run on ``clk_core``, so every domain leaves reset on one
``clk_core`` edge, two cycles after ``rst_n`` rises, and recovery and
removal are timed. In ``shift`` ``scan_en`` is timed as an input with the
10 and 30 ns window. The four scan chains run from ``ts0_data`` ..
``ts3_data`` to ``out_data[0]`` .. ``out_data[3]``, with lockup latches
wherever a chain passes from one clock tree to another.

Clock tree figures
------------------

On the final database every clock of ``func`` is measured at the slow and the
fast corner, with the extracted parasitics and the constraints' derates. The
insertion delay of a register is the latest arrival of the active edge at
its clock pin, counted from the clock's edge at its port, so the clock pad is
included. A register on the falling edge (the ``spi_miso`` flip-flop, some
lockup latches) counts from the falling edge. Each register is counted under
the clock that reaches it in ``func``. The registers of the stream and SPI
domains also sit behind the test-mode clock muxes, but only their own clocks
reach them there. ``out_clk`` is forwarded to its port and clocks no register.

The macro lead is the mean insertion of a macro's partner registers less the
arrival at its ``A_CLK``. The partners are the registers that launch into the
macro's inputs and those that capture from its outputs.

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - bound
   * - largest insertion of ``ts0_clk`` .. ``ts3_clk``
     - slow and fast
     - below 1.9 ns
   * - largest insertion of ``spi_sck``
     - slow
     - below 5.0 ns
   * - lead of each macro
     - slow
     - 0.3 to 0.7 ns
   * - registers reached, ``out_clk`` aside
     - slow and fast
     - at least one per clock

The stream data holds for 2 ns after the clock edge at the pins, and the
clock takes its insertion delay to reach the receiver's flip-flops. Less
50 ps of hold uncertainty and up to 50 ps for the flip-flop's own hold time,
this leaves 1.9 ns for the stream clock's pad and tree. The data pad's delay
only helps, so it is left out.

For ``spi_miso``, half a period (20 ns) less the 10 ns output delay and the
4.11 ns output pad leaves 5.89 ns. With about 0.9 ns for the flip-flop's
clock-to-output and the 0.26 ns of setup uncertainty, the ``spi_sck`` pad and
tree may take up to 5.0 ns at the slow corner. This bound only catches a tree
that is far off. The flip-flop drives the long wire to its pad, and at that
load and slew both it and the pad can be slower than these figures, so the
path itself is closed by its slack at sign-off.

The check allows each macro a lead of 0.3 to 0.7 ns over its partners.
The lead drifts between the tree stage and the final extraction, by up to
0.19 ns either way in runs capture_anchor and release_trial, so the tree
stage aims at 0.55 ns and accepts a macro branch 0.08 ns early but only
0.02 ns late. In run v1_5 the leads of ``u_q1`` to ``u_q3``, whose
branches are the longest, fell from 0.50 to 0.64 ns at the tree stage to
0.19 to 0.24 ns on the route stage's extraction, so the queue macros'
branches aim at 0.80 ns. Each ECO round by the
flow's constraints measures the
leads on the extraction: a macro outside 0.4 to 0.6 ns has the buffer that
drives its clock pins swapped along a ladder from ``sg13g2_buf_16`` down to
the slowest delay cell, whichever brings it nearest 0.5 ns. A faster cell
raises a lead that came out short, and a slower one lowers a long one. At a lead of
0.3 ns the read path keeps 2.18 ns, and a data bit
into ``A_DIN`` or ``A_BM`` needs 0.80 ns of launch and wire delay for hold.
At 0.7 ns the paths into the macro lose 0.7 ns of setup, which the logic in
front of it must make up.

For each clock the check also lists the registers on port paths, which are
those that a timed input reaches and those that launch a path to a timed
output, with their count and spread. Sign-off's own clocks check holds their
skew to its limits, so the check only reports it. ``make check-final`` runs
the measurement with the keep-out and utilization checks and writes one
table per corner (``build/checks/final/clocks_slow.txt`` and
``clocks_fast.txt``).

Every clock pin may see at most 150 ps of slew at the typical corner. The
tree builder can leave a register that no sink cluster takes on a branch
net beside the leaf buffers, one level short and at the end of a long wire,
so the tree stage gives each such register a buffer of the branch's master
beside it. The flow's constraints hold clock paths to 0.18 ns at the slow
corner, 1.2 times the typical limit, which is the ratio of a pin at the end
of a long wire. The flow writes the worst clock-pin slew of each clock from
the ECO's extraction at both corners (``reports/6_clock_slew_typ.txt`` and
``6_clock_slew_slow.txt``).
