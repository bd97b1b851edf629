Release 1.4 build with the ready flags held clear
=================================================

Run v1_7 builds the chip with the RTL of ``6b52e42``, whose formatter holds
both banks' ready flags clear while ``SCHED_EN`` is clear, so that a bank
finished before ``SCHED_EN`` fell is never sent, also not by a tick in the
first cycles after ``SCHED_EN`` is set again. It ran at 8 threads from an
empty ``build/`` on a clone of the main branch with ``make final-checks``,
and was started three times: the second and third starts reused the
synthesis and floorplan of the first, since only ``flow/place.tcl``
changed between them.

Synthesis and floorplan
-----------------------

Synthesis gives 605,362 um2 of logic with scan (run v1_6: 603,147), so the
core sized from it inside the frozen die is 2,040.48 x 1,549.80 um at
(392.16, 362.88), and the keep-out spans x = 2,182.64 to 2,432.64 um in die
coordinates. The design has 5,983 scan flip-flops (run v1_6: 5,984; the
formatter's ``busy_last`` is gone), on four chains of 1,496, 1,496, 1,496
and 1,495.

First start: placement
----------------------

The first start, at ``6b52e42``, stopped in placement's ``repair_design``:

::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'pad_driver_out_clk/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net pad_out_clk

The ``out_clk`` register sits beside its pad and also drives the
formatter's slot logic about 470 um away, and the repair chose to buffer
in front of every load of that net, the dont-touch pad driver included.
``0af7781`` gives the core loads of each pad's input net a buffer of their
own beside the net's driver (``out_clk``, ``out_sig_strobe``, ``irq`` and
``spi_miso``), and the flow started again at placement.

Second start: output ports at global route
------------------------------------------

The second start passed placement at -0.007 ns and then missed setup by
0.548 ns after the tree and by 0.357 ns at global route, where the misses
were four output ports against the forwarded ``out_clk``:

::

    -0.357 slack  u_core.u_format.out_data[6] -> out_data[6]
    -0.170 slack  u_core.u_format.out_valid -> out_valid
    -0.168 slack  u_core.u_format.out_data[5] -> out_data[5]
    -0.070 slack  u_core.u_format.out_pipe_id[1] -> out_pipe_id[1]

The test-mode pin mux in front of ``out_data[4..6]`` and ``out_valid`` is
a nor2 into an a21oi, and in front of ``out_pipe_id`` an inverter of the
register into an o21ai. The relocation beside the pads had moved only the
last gate, so the nor2 drove about 500 um of wire at 0.9 ns of slew
(0.76 ns). Run v1_6 had the same structure. Its margin came from
``out_clk``, whose register then also drove that wire's loads, so its
clock reached the port later (network delay 3.103 ns at global route,
against 2.943 ns here). ``62385ce`` makes the relocation follow the mux
back to the register through such gates and inverters. That moves 32
cells beside their pads in place of 20, and a dry run on the floorplan
database listed each pad's register, mux and driver. The run was stopped
during detailed routing and started again at placement.

Stages
------

The third start, at ``62385ce``:

=============  ============  ============  ==========  =====================
stage          setup WNS ns  setup TNS ns  hold ns     run v1_6 (WNS, hold)
=============  ============  ============  ==========  =====================
3_place        +0.016        0.000         -0.670      +0.008, -0.671
4_cts          +0.003        0.000         +0.049      -0.261, +0.068
5_1_grt        +0.010        0.000         +0.001      -0.005, +0.050
5_2_route      -0.062        -0.072        +0.059      -0.119, +0.060
=============  ============  ============  ==========  =====================

Hold is the fast corner's after the tree and at global route, and the slow
corner's after detailed route. The output ports met setup at every stage
(``out_pipe_id[1]`` +0.094 ns at global route). Detailed route left no
router violation and global route no congested gcell.

ECO rounds
----------

=============  ============  =========  ======================  ============
round          setup WNS ns  hold ns    electrical (extracted)  macro diodes
=============  ============  =========  ======================  ============
1              +0.041        +0.017     7 slew, 5 cap, 4 fan    8
2              +0.005        +0.047     1 slew, 1 fanout        3
3 (``shift``)  +0.835        +0.047     1 slew, 1 fanout        0
4              +0.002        +0.046     2 fanout                0
=============  ============  =========  ======================  ============

Each row is the round's own extraction at its end: setup at the slow
corner and hold at the fast one. After the first round hold at the slow
corner was -0.039 ns, which the second round mended (+0.073 ns). The
fanout counts of rounds 2 to 4 are antenna diodes that the router put on
a clock trunk net
(``clkbuf_6_2__f_pad_clk_core_regs``, six buffers and four diodes) and on
the net of ``wire7988`` (five flops and five diodes); sign-off counts
diodes as capacitance, not as fanout, and its electrical check passed. The
slew count of rounds 2 and 3 is ``u_desc``'s ``A_MEN`` at 0.63 ns against
0.60 ns, which round 4 mended. The fourth round met RSZ-0074 as in run
v1_6 and repaired again on placement estimates, as the ECO script now
does:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_37236_/Y' and net '_06028_' at grid (637200, 1227600): found route to 1 pins, expected 2

Setup ended at +0.002 ns on the scheduler's budget step
(``g_lane[2].u_lane.budget[3]`` to ``budget[14]``); the rounds' timing
repair, with a setup margin of 0.15 ns, did not get further.

Finish stage
------------

No clock pin passed 140 ps at the typical corner on the ECO's extraction,
so the finish stage split no leaf (``leaf nets split: 0``). The flow's
worst clock pin at the typical corner is 137 ps at
``u_sched.alloc_cycles[3]``.

Final checks
------------

``make final-checks`` passed on the final database: utilization 51.90%
(cells 717,394 um2), no instance, wire or GDS shape in the keep-out, every
macro input within 90% of the antenna limit with the macro's own metal,
the scan shift of 5,983 flip-flops on the final netlist and the SRAM read
path (432 of 432 bits). ``clk_core`` reaches its registers between 2.46
and 3.24 ns at the slow corner (0.78 ns, the gated branches), and its 13
port-path registers within 0.08 ns. The macro leads on the final
extraction at the slow corner:

==========  ==========  ==========
macro       lead ns     tree stage
==========  ==========  ==========
u_desc      0.452       0.606
u_fmap0     0.459       0.522
u_fmap1     0.518       0.531
u_hist      0.422       0.539
u_q0        0.529       0.831
u_q1        0.612       0.831
u_q2        0.594       0.793
u_q3        0.554       0.822
==========  ==========  ==========

``scripts/detours.py`` counts 20 of 40,707 routed nets longer than twice
their half-perimeter plus 200 um (run v1_6: 20).

Sign-off
--------

``signoff run signoff/yeppoon_chip.toml -j 8 --out build/signoff/full
--record`` on the final database at ``62385ce`` ended in SIGNOFF PASS with
29 checks passed (frozen, rebuilt, levels, faults and record not
applicable). ``d6e0153`` commits the figures it recorded.

=========================  ===================  ===================
figure                     run v1_7             run v1_6
=========================  ===================  ===================
setup, func and bist       +0.002 ns            +0.110 ns
setup, shift               +0.855 ns            +0.307 ns
hold (fast)                +0.046 ns            +0.014 ns
clock-pin slew (typical)   136.7 ps             127.1 ps
power                      42.70 mW             42.53 mW
IR drop VDD / VSS          0.65% / 0.56%        0.60% / 0.52%
cell area                  717,394 um2          711,377 um2
utilization                51.90%               51.78%
cells at synthesis         41,189               40,790
=========================  ===================  ===================

The worst setup path is the scheduler's budget step
(``g_lane[2].u_lane.budget[3]`` to ``budget[14]``) at the slow corner, and
the worst hold path ``u_sched.share_err_event`` into
``u_format.if_count[4]`` at the fast corner. The worst shift path is the
``spi_miso`` output. The power breaks down as clock 9.54, registers 9.63,
pads 22.01, logic 0.84 and macros 0.69 mW. The clock-pin slew's worst pin
is ``u_sched.alloc_cycles[3]``, and the ``clk_core`` port registers lie
within 0.16 ns at the slow corner. Gate-level simulation ran all twelve
bench runs, the new phase of ``test=sched`` among them, on the
synthesised and on the final netlist (24 of 24).

The kit's antenna deck, with a diode or driver counted only from the
layer that joins it, found one gate input on the final GDS at a cumulative
ratio of 200.56 against 200 (``_62441_``, an ``sg13g2_a21oi_1`` at
x = 1,168 um, y = 1,281 um, on Metal4 up to TopMetal2); the router's
count and sign-off's antenna check pass it. Run v1_6 had none.

The release run on the same build at ``d6e0153``, ``signoff run
signoff/yeppoon_chip.toml --release -j 8 --out build/signoff/release``,
took 21 minutes and ended in SIGNOFF PASS with 30 checks passed, the
record check on all 20 figures among them, and no check not run.

Not run
-------

A rebuild of the whole flow from an empty ``build/`` at the release
commit was not run: synthesis and the floorplan ran at ``6b52e42`` and
the stages from placement on at ``62385ce``, whose flow files are the
release's. No extra ECO round was tried for setup margin.
