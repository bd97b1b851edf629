Test procedures
===============

The chip has two test functions, both selected by ``test_mode``. The memory
BIST runs March C- over all eight SRAM macros at once at the 115 MHz core
clock and reports on the pins. Four scan chains, stitched by the flow after
synthesis, shift at 25 MHz from the stream data pins to the low half of the
output bus. With ``test_mode`` high, ``scan_en`` low selects the BIST and
``scan_en`` high shifts the chains. A scan capture cycle also runs with
``scan_en`` low.

``test_mode`` switches the stream and SPI domains onto ``clk_core`` through
plain mux cells, so it must change only while ``rst_n`` is low. The
functional SRAM enables are held low while ``test_mode`` is high, and the
macros see only their BIST ports.

Pin settings
------------

=======================================  ==============  ====================  ===============
pin                                      BIST            scan shift            scan capture
=======================================  ==============  ====================  ===============
``test_mode``                            1               1                     1
``scan_en``                              0               1                     0
``clk_core``                             115 MHz         25 MHz                one 40 ns cycle
``rst_n``                                low, then high  high                  high
``spi_cs_n``                             high            high                  low or high
``ts0_data`` .. ``ts3_data``             low             scan-in, chain 0..3   pattern inputs
``ts0_clk`` .. ``ts3_clk``, ``spi_sck``  low             low                   low
other inputs                             static          held                  pattern inputs
``out_data[3:0]``                        ignored         scan-out, chain 0..3  masked
``bist_done``, ``bist_fail``             results         masked                masked
the eight fail pins                      results         masked                masked
=======================================  ==============  ====================  ===============

During shift a low ``rst_n`` clears every flip-flop that has a reset. In the
capture cycle ``spi_cs_n`` low lets the SPI front end capture, and high
holds it clear.

Memory BIST
-----------

The BIST controller starts when reset is released with ``test_mode`` high
and ``scan_en`` low. In this mode the reset synchronisers stay in the path
and all of them run on ``clk_core``, so every domain leaves reset on one
edge two cycles after ``rst_n`` rises, at any release phase. Every pin other
than ``clk_core`` and ``rst_n`` is static during the run.

====  ============================================================  ==========================
step  action                                                        time
====  ============================================================  ==========================
1     hold ``rst_n`` low, set ``test_mode`` high, ``scan_en`` low,
      ``spi_cs_n`` high and every other input static
2     run ``clk_core`` at 115 MHz with ``rst_n`` still low           at least 2 cycles
3     release ``rst_n`` at any phase of ``clk_core``
4     keep ``clk_core`` running                                      6,000 cycles (52.2 us)
5     read ``bist_done``, ``bist_fail`` and the eight fail pins
6     pull ``rst_n`` low, then ``test_mode`` low
====  ============================================================  ==========================

The part passes when ``bist_done`` is high and ``bist_fail`` and every fail
pin are low. To run the test again, pull ``rst_n`` low with ``test_mode``
still high and repeat from step 2. The reset clears the done flag and all
fail bits.

The run length follows from the controller. The 256-word macros sit out the
upper half of each march element, so they add no cycles.

===================================================  ======
phase                                                cycles
===================================================  ======
reset synchroniser after ``rst_n`` rises             2
start and setup of the BIST ports                    3
March C-: 512 + 4 x 1,024 + 512 operations           5,120
compare pipeline drain                               6
``bist_done`` register                               1
total                                                5,132
===================================================  ======

The testbench measured 5,132 cycles from the release of ``rst_n`` to
``bist_done`` (``FIGURE bist_cycles``, the worst of four release phases) in
``test=bist`` of the whole sign-off run of run v1_1, on the RTL
and on both netlists. The specification's bound is 6,000 cycles, so the
window of step 4 leaves 868 cycles of margin.

Reading the result
~~~~~~~~~~~~~~~~~~

Each SRAM wrapper has its own sticky fail bit, set by its compare slice at
the first captured word that is not the expected solid background. In test
mode the output bus pins that carry no scan-out show these bits directly.

=======================  ========================================  ===========
pin                      meaning                                   macro
=======================  ========================================  ===========
``bist_done``            march finished, sticky until ``rst_n``
``bist_fail``            any of the eight fail bits
``out_data[4]``          fail                                      ``u_q0``
``out_data[5]``          fail                                      ``u_q1``
``out_data[6]``          fail                                      ``u_q2``
``out_data[7]``          fail                                      ``u_q3``
``out_valid``            fail                                      ``u_hist``
``out_frame_start``      fail                                      ``u_desc``
``out_pipe_id[1]``       fail                                      ``u_fmap0``
``out_pipe_id[0]``       fail                                      ``u_fmap1``
=======================  ========================================  ===========

A fail pin can rise in mid-run, but it is final only once ``bist_done`` is
high. The last compare sets its fail bit two cycles before ``bist_done``
rises, and ``bist_fail`` is registered one cycle after the fail bits, so
every result pin has settled when ``bist_done`` goes high. The result pins
are asynchronous to the tester, and each is bounded to 8 ns from its last
flip-flop, so the tester can strobe them all at once after ``bist_done`` is
seen high, or simply at the end of step 4. In ``func`` mode ``bist_done`` and
``bist_fail`` are low.

Scan test
---------

The flow stitches four chains after synthesis and ties each to a kept
buffer at its end, which drives the scan-out pin through the test-mode
output mux. The split below is that of the final database of run v1_2,
as ``make final-checks`` traced and simulated it. The flow sets the split,
so a rebuild can move flip-flops between chains, and the scan shift
simulation prints this table for every netlist it checks.

=====  ============  ===============  ==========  =======  ============  ======
chain  scan-in       scan-out         scan flops  lockups  falling edge  shift
=====  ============  ===============  ==========  =======  ============  ======
0      ``ts0_data``  ``out_data[0]``  1,480       1        0             1,480
1      ``ts1_data``  ``out_data[1]``  1,479       1        0             1,479
2      ``ts2_data``  ``out_data[2]``  1,479       4        1             1,480
3      ``ts3_data``  ``out_data[3]``  1,479       1        0             1,479
all                                   5,917       7        1
=====  ============  ===============  ==========  =======  ============  ======

The columns give scan flip-flops, lockup latches, falling-edge flip-flops
and the shift cycles from scan-in to scan-out.

Every scan flip-flop of the netlist is on a chain, and the chains differ by
0.07% against the 5% allowed. Chain 2 holds the one falling-edge flip-flop,
the ``spi_miso`` register, and a bit takes 1,499 cycles from ``ts2_data``
to ``out_data[2]``, one more than its flip-flop count; chain 0 has 1,499
flip-flops. The tester therefore shifts L = 1,499 cycles per load.

Sequence
~~~~~~~~

====  =========  ============  ==========================================================
step  scan_en    rst_n         action
====  =========  ============  ==========================================================
1     1          low           set ``test_mode`` high and start ``clk_core`` at 25 MHz.
                               The reset bypass holds every flip-flop with a
                               reset clear
2     1          rises         release ``rst_n`` in the control window
3     1          high          shift L cycles, driving ``ts0_data`` .. ``ts3_data`` and
                               strobing the previous response on ``out_data[3:0]``
4     0          high          lower ``scan_en`` in the control window, apply the
                               pattern's inputs and give one capture edge
5     1          high          raise ``scan_en`` in the control window after the capture
                               edge and repeat from step 3. The last unload is one more
                               pass of L cycles
6     1          falls         pull ``rst_n`` low, then ``test_mode`` and ``scan_en`` low
====  =========  ============  ==========================================================

Before any pattern, a flush shifts a repeating 0011 sequence through every
chain for L + 4 cycles and checks that it appears at ``out_data[N]`` after
the chain's shift cycles. During scan only ``out_data[3:0]`` are compared.
The other outputs follow the flip-flops that drive them and are masked.

Shift timing
~~~~~~~~~~~~

In shift every pin is timed against ``clk_core`` at 40 ns.

===================================  ==========================================================
pins                                 rule
===================================  ==========================================================
``ts0_data`` .. ``ts3_data`` and     valid from 10 ns before to 10 ns after each rising edge
the other inputs                     (input delay 10 and 30 ns)
``scan_en``, ``rst_n``,              change only while ``clk_core`` is low and at least 10 ns
``spi_cs_n``                         before its next rising edge, that is 20 to 30 ns into
                                     the cycle
``out_data[3:0]``                    valid from 10 ns before each rising edge until that edge
                                     (output delay 0 and 10 ns)
===================================  ==========================================================

The control window comes from the ``spi_miso`` register, which runs on the
falling edge in test mode. ``rst_n`` and ``spi_cs_n`` reach it through its
clear, and ``scan_en`` through the reset bypass and its scan enable. The
shift-mode constraints check these paths at the falling edge after the next
rising edge, with removal and hold at the default edge. That holds only if
the three pins never change while ``clk_core`` is high, so a tester that
moves them outside the window runs paths that sign-off did not time. The
same rule puts the ``spi_miso`` register's own capture at the falling edge
after the capture edge, because ``scan_en`` rises only after that edge.

Resets and clocks in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset synchronisers are bypassed only while ``test_mode`` and
``scan_en`` are both high. In BIST and in the capture cycle they stay in the
path.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - reset
     - BIST and capture
     - shift
   * - core reset
     - synchroniser on ``clk_core``
     - ``rst_n``
   * - stream domain resets
     - synchroniser on the stream clock (``clk_core`` in test mode), also
       cleared by the pipe soft reset
     - ``rst_n``, and the pipe soft reset cannot clear it
   * - SPI front-end clear
     - ``spi_cs_n`` low and the core reset released
     - ``rst_n``

In the capture cycle each domain's reset is therefore the value shifted
into its synchroniser's second stage, and ``rst_n`` must stay high. The
soft-reset clear is blocked during shift because the pipe hold bits are
scan flip-flops themselves and would otherwise clear the stream
synchronisers while the chain shifts through them.

The clock gates open for shift. The gates of the SRAM capture registers
pass every edge while ``test_mode`` is high, and every other gate (the
scheduler's lanes and the 44 power gates of the clocking section's Clock
gating part) while ``scan_en`` is high. In the capture cycle those gates
follow their functional enables, so a flip-flop behind a closed gate keeps
its value. A chain that passes from one clock tree or edge
to another gets a lockup latch (``sg13g2_dllrq_1``, named
``scan_lockup_<chain>_<index>``) at that point. Every domain runs from
``clk_core`` in test mode, but each through its own mux and tree, so the
latch gives the next flip-flop half a cycle of hold margin.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - step
     - check
     - result
   * - BIST start, run length, sticky done, fail pins clean
     - bench ``test=bist``, reset released 0.4, 2.2, 5.1 and 7.9 ns after a
       ``clk_core`` rising edge
     - pass on the RTL and in gate simulation, 5,132 cycles
   * - per-macro fail pins
     - bench ``test=bist_fault`` with ``u_q2``, ``u_hist``, ``u_desc`` and
       ``u_fmap``
     - pass on the RTL and in gate simulation
   * - BIST reset release and run
     - sign-off timing of mode ``bist``
     - worst setup / hold +0.167 / +0.059 ns at slow
   * - gate level
     - sign-off's gate simulation of the synthesised and final netlists,
       every bench run from all ones and from three random starts
     - 24 of 24
   * - chains whole, balanced and shifting
     - ``make check-scan`` on the placed netlist in CI and on the final
       netlist in ``make final-checks``
     - pass on the final netlist of run v1_1
   * - control window
     - protocol assertion of the scan shift simulation
     - 4 changes, 0 violations
   * - shift and capture timing
     - sign-off timing of mode ``shift``
     - worst setup / hold +0.112 / +0.059 ns at slow

The sign-off figures are from the whole sign-off run of run v1_1.
In ``test=bist`` the bench checks that ``bist_done`` is still low 20 cycles
after the release, that it rises within 6,000 cycles and is still high 50
cycles later, and that ``bist_fail`` and all eight fail pins are low. In
``test=bist_fault`` the SRAM bench model makes bit 3 of word 5 read stuck
(at 1 in the 256-word macros, at 0 in the 512-word ones) in every macro
whose instance name contains the given name, and the bench checks that
``bist_fail`` and exactly those macros' fail pins are high. ``u_fmap``
selects both frame maps.

The scan shift simulation (Verilator, on the netlist written from the
database) drives a reset pulse and one capture cycle with ``spi_cs_n`` low,
every change at 25 ns into the cycle. It then shifts zeros, a single one and
a random stream through all four chains, measures each chain's shift cycles
against the traced netlist, and compares every unloaded bit. It fails when
any of ``scan_en``, ``rst_n`` and ``spi_cs_n`` changes outside the control
window. In CI, ``make checks`` also runs it on a copy with chain 2 cut and
with the control pins moved to 15 ns, and requires it to fail on both.

Not checked
~~~~~~~~~~~

* No ATPG pattern set has been generated, and no capture response has been
  compared. The simulation's capture cycle exercises the control window
  only.
* The fail pins of ``u_q0``, ``u_q1`` and ``u_q3`` have been seen low in
  every run but never high, since no fault run selects those macros.
* The BIST runs use the bench models of the macros with their fault hook,
  and the only fault injected is one stuck bit per macro.
* The scan shift simulation has no delays, so the 25 MHz shift rests on
  sign-off timing of mode ``shift``.
