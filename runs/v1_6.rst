Release 1.3 build with the repaired RTL
=======================================

Run v1_6 builds the chip with the RTL that repairs three faults found at
the chip's ports (an old frame after a new map, a bank sent with
``SCHED_EN`` clear, allocation inputs read after the start), the core
sized from the cell area inside the frozen die as in run v1_5, and the
flow changes that run v1_5 asked for: the queue macros' clock branches aim
at a 0.80 ns lead, ``sg13g2_buf_16`` tops the ECO's lead ladder, and an
ECO round no longer stops on RSZ-0074. It ran at 8 threads from an empty
``build/`` on a clone of the main branch.

First tree stage
----------------

The first start, on the RTL of ``8c47048``, missed setup at the tree stage
by 0.999 ns (run v1_5: 0.001 ns):

::

    -0.999 slack  u_core.u_format.fifo_read[1] -> u_core.u_queue1.level_reg[10]
    -0.195 slack  u_core.u_format.tick -> u_core.u_queue3.level_reg[11]

The repair had joined the formatter's first-byte decode, the packer's sum
of held bytes and the queue's read pointer and level into one cycle. It was
stopped at global route. ``545f9cb`` takes both pulses to the packer from
flops and forms the held sum ahead of ``accept``, with no change at the
pins, and the run started again from synthesis. Its logic area with scan
is 603,147 um2 (run v1_5: 596,143), so the core is 2,037.60 um wide at x =
393.60 um, and the placed design passed the floorplan check:

::

    placed utilization 49.79%, expected after routing 51.85% (cells times 1.10)
    pass expected routed utilization 51.85% within 1 point of 52%
    FLOORPLAN PASS

Stages
------

=============  ============  ============  ==========  =====================
stage          setup WNS ns  setup TNS ns  hold ns     run v1_5 (WNS, hold)
=============  ============  ============  ==========  =====================
3_place        +0.008        0.000         -0.671      +0.019, -0.682
4_cts          -0.261        -0.352        +0.068      -0.001, +0.070
5_1_grt        -0.005        -0.005        +0.050      +0.016, -0.094
5_2_route      -0.119        -0.447        +0.060      -0.162, +0.033
=============  ============  ============  ==========  =====================

Hold is the fast corner's after the tree and at global route, and the slow
corner's after detailed route. The tree stage's miss is the ``out_valid``
output against the forwarded ``out_clk``, which global route met.
Detailed route left no router violation and global route no congested
gcell.

ECO rounds
----------

=============  ============  =========  ======================  ============
round          setup WNS ns  hold ns    electrical (extracted)  macro diodes
=============  ============  =========  ======================  ============
1              +0.088        -0.029     2 slew, 6 cap, 3 fan    8
2              +0.075        +0.029     2 cap, 1 fanout         3
3 (``shift``)  +0.310        +0.033     none                    2
4              +0.116        +0.049     none                    0
=============  ============  =========  ======================  ============

Each row is the round's own extraction at its end: setup at the slow
corner and hold at the fast one. The fourth round met RSZ-0074 in its
second ``repair_design``, after timing repair, on ``_05927_``:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_36731_/Y' and net '_05927_' at grid (939600, 1227600): found route to 1 pins, expected 2

Bringing the global routes up to date (``67ba1b1``) met the same net
again, and keeping each failing net out of the repair in turn met a
hundred more, so the routes of nets that timing repair had rebuilt were
stale. ``a06c4c8`` runs the repair again on placement estimates on that
error, and the round ended as in the table. The three tries of the round
ran by hand from the third round's database with those versions of
``flow/eco.tcl``, and the build then went on with ``make -o
build/flow/5_3_eco.odb final-checks views``. Rounds 1 to 3 ran with
``67ba1b1``'s ECO script, which differs from ``a06c4c8``'s only in the
handling of that error, which they never met.

Macro leads
-----------

At the tree stage the queue macros led their partners by 0.83 to 0.87 ns
and the others by 0.53 to 0.61 ns. Unlike run v1_5, the queue macros kept
most of their lead on the route stage's extraction (0.79 to 0.98 ns), so
the first round slowed their branch buffers with delay cells.

The final checks read the leads on the final extraction at the slow
corner:

==========  ==========  ==========
macro       lead ns     tree stage
==========  ==========  ==========
u_desc      0.488       0.567
u_fmap0     0.563       0.562
u_fmap1     0.541       0.526
u_hist      0.475       0.614
u_q0        0.563       0.869
u_q1        0.640       0.848
u_q2        0.618       0.832
u_q3        0.583       0.830
==========  ==========  ==========

The ladder's estimate and the next extraction differ by up to 0.19 ns
(``u_q2``: 0.461 ns chosen in the first round, 0.269 ns extracted), so the
queue macros' delay cells moved in the first two rounds and in the fourth.

Clock-pin slew
--------------

A first sign-off run on this database, its finish stage as in release
1.2, was stopped during DRC. Of the checks that it had finished, only the
clocks check failed, at the typical corner:

::

    fail slew/func/typ_1p20V_25C: 153.55 ps (at most 150), u_core.u_sched.alloc_cycles[2]/CLK; 2 of 5991 pins over

The leaf net of the ``done_clk`` gate, driven by an ``sg13g2_buf_8`` at
x = 826 um, reached ``alloc_number`` and ``history_valid`` at x = 471 to
490 um and ``alloc_cycles[2]`` and ``[9]`` at x = 1,462 to 1,481 um. The
flow's own report had shown 154 ps. ``c2c0926`` makes the finish stage
give clock pins over 140 ps on the ECO's typical extraction a buffer of
their own, and extract the final database for the reports, the final
checks and the views:

::

    clock pin u_core.u_sched.alloc_cycles[2]/CLK: 153.6 ps
    clock pin u_core.u_sched.alloc_cycles[9]/CLK: 153.4 ps
    leaf nets split: 1
    clknet_2_1__leaf_u_core.u_sched.done_clk: 2 pins to clock_leaf_buf_0 at (1471.4, 1230.4) um
    clock_leaf_buf_0 placed at (1471.7, 1228.5) um

The worst clock pin on the final extraction is then 127 ps at
``u_sched.alloc_number[3]``. The finish stage was rerun from the ECO's
database in a copy of the build at ``c2c0926``; the stages before it did
not change.

Final checks
------------

``make final-checks`` passed on the final database: utilization 51.78%
(cells 711,377 um2), no instance, wire or GDS shape in the keep-out, every
macro input within 90% of the antenna limit with the macro's own metal,
the leads above, the scan shift on the final netlist and the SRAM read
path. ``clk_core`` reaches its registers between 2.43 and 3.20 ns at the
slow corner (0.77 ns, the gated branches), and its 13 port-path registers
within 0.12 ns. ``scripts/detours.py`` counts 20 of 40,152 routed nets
longer than twice their half-perimeter plus 200 um (run v1_4: 26).

Sign-off
--------

``signoff run signoff/yeppoon_chip.toml -j 8 --out build/signoff/full
--record`` on the final database at ``c2c0926`` ended in SIGNOFF PASS with
28 checks passed (lock, frozen, rebuilt, levels, faults and record not
applicable). ``d778ae5`` commits the figures it recorded.

=========================  ===================  ===================
figure                     run v1_6             run v1_4
=========================  ===================  ===================
setup, func and bist       +0.110 ns            +0.096 ns
setup, shift               +0.307 ns            +0.606 ns
hold (fast)                +0.014 ns            +0.048 ns
clock-pin slew (typical)   127.1 ps             139.5 ps
power                      42.53 mW             42.38 mW
IR drop VDD / VSS          0.60% / 0.52%        0.64% / 0.56%
cell area                  711,377 um2          707,150 um2
utilization                51.78%               50.00%
cells at synthesis         40,790               40,354
=========================  ===================  ===================

The worst setup path is the scheduler's budget step
(``g_lane[0].u_lane.budget[3]`` to ``budget[19]``), and the worst hold
path is ``u_sched.cycle_count[2]`` into ``alloc_cycles[2]``, whose clock
the finish stage's leaf buffer delays. The power breaks down as clock
9.30, registers 9.64, pads 22.01, logic 0.88 and macros 0.69 mW.

The kit's antenna deck, with a diode or driver counted only from the
layer that joins it, found no violation on the final GDS, nor on the GDS
before the leaf split.

The release run on the same build at ``d778ae5``, ``signoff run
signoff/yeppoon_chip.toml --release -j 8 --out build/signoff/release``,
took 21 minutes and ended in SIGNOFF PASS with 30 checks passed, the
record check on all 20 figures among them, and no check not run.

Not run
-------

A rebuild of the whole flow from an empty ``build/`` at the release
commit was not run. The ECO's first three rounds and the stages before
them come from scripts that differ from the committed ones only where
they were not entered, as the ECO section above says.
