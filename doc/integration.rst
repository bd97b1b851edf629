Integration notes
=================

Yeppoon-T2G sits between four transport-stream sources and a T2 modulator
chip. It takes the streams on the west and north sides, sends BB frames,
signaling and frame maps to the modulator on the east side, and is set up by
a host over SPI on the south side. The die is about 2,715 x 2,270 um with 60
pads (an estimate until the outline is fixed at RTL freeze, see the
floorplan). This page gives what the board and the tester must provide.

Pads
----

Each side carries one core supply pair and one I/O supply pair. The
architecture (sections Pads and ports, and Floorplan) fixes the sides and the
positions below. The order inside a
group is set by the pad placement script.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - side
     - pads, in order where fixed
     - position
   * - west
     - ``ts0_clk``, ``ts0_data``, ``ts0_valid``, ``ts0_sync``,
       ``ts1_clk``, ``ts1_data``, ``ts1_valid``, ``ts1_sync``
     - south end of the row, level with channel A, where their receivers
       sit
   * - west
     - 4 supply pads
     - north of the stream pads
   * - north
     - ``ts2_*`` and ``ts3_*``, 8 pads as on the west side
     - over the east end of the top queue macro, above their receivers
   * - north
     - ``pps``, ``frame_tick``, ``irq``, ``bist_done``, ``bist_fail``
     - not fixed
   * - north
     - 4 supply pads
     - the sites beside the keep-out carry supply pads or filler only
   * - east
     - 4 supply pads
     - the northernmost sites, beside the keep-out
   * - east
     - ``out_data[7:0]``, ``out_valid``, ``out_frame_start``,
       ``out_pipe_id[1:0]``, ``out_sig_strobe``, ``out_clk``
     - one group below the supply pads, with ``out_clk`` in the middle of
       the data pads
   * - east
     - ``out_ready``
     - not fixed
   * - south
     - ``clk_core``
     - near the middle of the side, at the clock root
   * - south
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``,
       ``test_mode``, ``scan_en``, 4 supply pads
     - not fixed

Every input pad is ``sg13g2_IOPadIn`` and every output pad
``sg13g2_IOPadOut30mA``. Directions, clocks and timing windows are tabled in
the interface description.

The pad list gives each of the 60 pad sites in order along its side, with
its signal, direction, pad cell and the centre of its bond pad in die
coordinates. It is generated from the final database by ``make pad-list``,
and the copy in this documentation comes from run v1_1.

Supplies
--------

========================  ==========================  =========  ==============
instance                  cell                        net        nominal
========================  ==========================  =========  ==============
``u_pad_vdd_<side>``      ``sg13g2_IOPadVdd``         ``VDD``    1.2 V
``u_pad_vss_<side>``      ``sg13g2_IOPadVss``         ``VSS``    0 V
``u_pad_iovdd_<side>``    ``sg13g2_IOPadIOVdd``       ``IOVDD``  3.3 V
``u_pad_iovss_<side>``    ``sg13g2_IOPadIOVss``       ``IOVSS``  0 V
========================  ==========================  =========  ==============

``<side>`` is ``w``, ``n``, ``e`` or ``s``, so there are 16 supply pads.
Timing is signed off with the core at 1.08, 1.20 and 1.32 V, and the pad
library is characterised at those corners with the I/O supply at 3.0, 3.3
and 3.6 V. Every supply pad
must be bonded, because each side's pair feeds the core ring on that side.

In the whole sign-off run of run v1_2 the chip drew 42.38 mW on the
bench's workload run (``test=workload``) in ``func`` at the typical corner:
22.0 mW in the pads, 9.3 mW in the clock tree, 9.6 mW in the registers
and 0.7 mW in the macros (run v1_1: 76.21 mW, 30.1 mW of it in the clock
tree). The static IR drop with ideal supplies at the pads was 0.65%
(7.75 mV) on ``VDD`` and 0.56% (6.76 mV) on ``VSS``, against a limit of 3%
per rail. The pads' own current is not in these figures.

Keep-out
--------

The fuse bank and process monitor take the 250 x 250 um square at the
north-east corner of the core. In die coordinates of the floorplan with
the 2,040.48 um core it spans x = 2,182.64 to 2,432.64 um and y = 1,662.68
to 1,912.68 um, and its north and east edges are the core's. In releases
1.0 to 1.2, whose core was 2,104.80 um wide, it spanned x = 2,214.80 to
2,464.80 um, and in release 1.3, whose core was 2,037.60 um wide, x =
2,181.20 to 2,431.20 um. It is a
placement blockage and a routing obstruction on every routing layer from
Metal1 to TopMetal2, so no cell, signal wire, power strap, rail or via lies
inside. The standard-cell rows stop 1 um short of it, the power grid stage
fails if any grid shape lies inside, and the core ring passes outside the
core. The GDS fill leaves the square empty, and ``make final-checks``
checks that no cell, wire, pin or fill shape lies inside on the database
and that the GDS holds nothing there but the kit's marker layers.

Clocks
------

``clk_core`` must run at 115 MHz (8.696 ns) in operation and in BIST, and at
25 MHz (40 ns) in scan shift. The stream clocks may run at up to 54 MHz and
may stop, and ``spi_sck`` at up to 25 MHz, only while ``spi_cs_n`` is low.
All of them are asynchronous to ``clk_core`` and to each other. The
modulator receives ``out_clk`` at 57.5 MHz and samples the output bus on its
rising edge.

Every output, ``out_clk`` included, is specified into 10 pF. Into that load
the output pads take 4.11 ns rising and 3.91 ns falling at the slow corner.
A heavier load eats into the modulator's 3 ns setup window and the SPI
host's 10 ns window.

Reset and start-up
------------------

``rst_n`` may be asserted at any time, with or without clocks, and takes
effect at once. After it rises, each clock domain leaves reset two edges of
its own clock later. A stream input whose clock is stopped stays in reset
until the clock runs, and the rest of the chip works without it.

The host must keep ``spi_cs_n`` high while ``rst_n`` is low and for 1 us
after it rises. A transfer that overlaps the core's reset is ignored. In
operation ``test_mode`` and ``scan_en`` are tied low, and ``test_mode`` must
change only while ``rst_n`` is low, because it switches the stream and SPI
clocks.

A typical start is:

1. Apply the supplies and start ``clk_core`` with ``rst_n`` low and
   ``spi_cs_n`` high.
2. Release ``rst_n`` and wait 1 us.
3. Write ``IF_CELLS``, ``IF_LENGTH``, the descriptors of one set (through
   ``MEM_CTRL``, ``MEM_DATA_HI`` and ``MEM_DATA_LO``), ``DESC_SET`` and
   ``IRQ_EN``.
4. Set ``CTRL.SCHED_EN``. The first allocation starts at once.
5. Start the stream sources and the modulator's frame ticks.

Modulator link
--------------

A rising edge of ``frame_tick`` starts an IF. ``frame_tick`` and ``pps``
pass through two-flop synchronisers, so each must stay high and then low for
at least two core cycles (17.4 ns) to be seen. The first signaling byte
reaches the output pins at most 9 core cycles (78.3 ns) after the tick's
rising edge at its pin.

After each tick the chip sends a signaling block of 14 bytes and 4 bytes
per map entry, up to 2,062 bytes (35.9 us) for a full map of 512 entries,
and it sends them whatever ``out_ready`` says. The modulator must always be
able to take one whole block and map. The ticks must also be far enough
apart for an allocation to finish, which takes up to 1,024 core cycles
(8.9 us). A tick that comes earlier gives an empty frame.

``out_ready`` is a stop request for BB frame bytes. The modulator takes every
byte that comes with ``out_valid`` high, and after the first rising edge of
``out_clk`` at which it samples ``out_ready`` low it must still take up to 4
BB frame bytes. The chip then holds ``out_valid`` low in the BB frame slots
until it sees ``out_ready`` high again.

``irq`` is high while any bit of ``STATUS`` enabled in ``IRQ_EN`` is set.
The host clears it by writing ones to those ``STATUS`` bits.

Memory BIST
-----------

The BIST runs March C- over all eight SRAM macros at once and reports on the
pins. The tester runs it as follows:

1. Hold ``rst_n`` low, set ``test_mode`` high and ``scan_en`` low, and hold
   every other input static (stream inputs low, ``spi_cs_n`` high).
2. Run ``clk_core`` at 115 MHz for at least two cycles with ``rst_n`` low.
3. Release ``rst_n``. Every domain leaves reset on one ``clk_core`` edge two
   cycles later, and the march starts.
4. Keep ``clk_core`` running for 6,000 cycles (52.2 us) after the release.
5. Read the pins below. The part passes when ``bist_done`` is high and every
   fail bit is low.
6. To return to operation, pull ``rst_n`` low, then ``test_mode`` low.

============================  ===============================
pin                           meaning after the march
============================  ===============================
``bist_done``                 march finished (sticky)
``bist_fail``                 any macro failed
``out_data[7]`` .. ``[4]``    fail of ``u_q3`` .. ``u_q0``
``out_valid``                 fail of ``u_hist``
``out_frame_start``           fail of ``u_desc``
``out_pipe_id[1]``            fail of ``u_fmap0``
``out_pipe_id[0]``            fail of ``u_fmap1``
============================  ===============================

A fail bit is sticky from the first miscompare. ``out_data[3:0]`` carry the
scan chain outputs in test mode and are ignored here.

Scan test
---------

There are four scan chains, balanced within 5%. Chain N runs from
``tsN_data`` to ``out_data[N]``. Their lengths, flip-flop order and lockup
latches come from the final database and are given in the Test procedures
(section Scan test), with the shift length L of the longest chain.

1. Set ``test_mode`` and ``scan_en`` high with ``rst_n`` low, and start
   ``clk_core`` at 25 MHz. The reset bypass holds every flip-flop that has a
   reset clear.
2. Raise ``rst_n`` and keep it high during shift: while ``scan_en`` is high
   the reset synchronisers are bypassed and ``rst_n`` clears the flip-flops
   directly.
3. Give ``clk_core`` L cycles with ``scan_en`` high. Drive each scan-in bit
   on ``ts0_data`` .. ``ts3_data`` from 10 ns before to 10 ns after the
   rising edge, and strobe the previous response on ``out_data[0]`` ..
   ``[3]``, which is valid from 10 ns before each rising edge.
4. Set ``scan_en`` low, apply the pattern's primary inputs, and give the
   capture pulse of ``clk_core``.
5. Raise ``scan_en`` and repeat from step 3. The last unload needs one more
   pass of L cycles.
6. To leave, pull ``rst_n`` low, then ``test_mode`` and ``scan_en`` low.

``scan_en``, ``rst_n`` and ``spi_cs_n`` are stricter than the other inputs.
They must change while ``clk_core`` is low and at least 10 ns before its
next rising edge, that is between 20 and 30 ns into the 40 ns cycle. The
``spi_miso`` register runs on the falling edge in test mode, and this window
keeps it from meeting one of these pins as it changes. The shift-mode
constraints time those paths to the falling edge after the next rising edge
and rely on the window. The scan shift simulation drives a reset pulse and a
capture cycle in this window before it shifts, and it fails when any of the
three pins changes outside it.

Before the patterns, a flush test shifts a repeating 0011 sequence through
every chain for L + 4 cycles and checks that it appears at ``out_data[N]``
after as many cycles as the chain is long. During scan only
``out_data[3:0]`` are compared. The other outputs follow the flip-flops that
drive them and are masked.
