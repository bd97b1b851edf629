Release 1.5 build: the whole flow from an empty build/
=======================================================

Run v1_9 is the build of release 1.5. It ran the whole flow from an empty
``build/`` at ``222f917`` on a clone of the main branch, at 8 threads,
with ``make final-checks`` and then ``make views``, in one start. Its
flow files are those that run v1_8 ended with: the core power ring's
``VDD`` and ``VSS`` halves 5 um apart for the kit's rule TM2.bR, the ECO
rounds' fallback to placement estimates on RSZ-0074 in timing repair,
the buffer beside the driver of a macro input over its slew limit, and
the finish stage's upsizing of a driver over its capacitance limit (see
`run v1_8 <v1_8.rst>`_, whose three starts ran these stages at three
commits). ``make final-checks`` took 2 hours 20 minutes, and ``make
views`` 4 more.

Synthesis to detailed routing
-----------------------------

Synthesis (41,189 cells, 5,983 scan flip-flops on chains of 1,496, 1,496,
1,496 and 1,495), the floorplan, placement, the tree, global and detailed
routing gave run v1_8's figures to the last digit:

=============  ============  ============  ==========
stage          setup WNS ns  setup TNS ns  hold ns
=============  ============  ============  ==========
3_place        +0.016        0.000         -0.670
4_cts          +0.003        0.000         +0.049
5_1_grt        +0.011        0.000         -0.096
5_2_route      -0.105        -0.142        -0.067
=============  ============  ============  ==========

Hold is the fast corner's after the tree and at global route, and the
slow corner's after detailed route. Global route left no congested gcell
and detailed route no router violation.

ECO rounds
----------

=============  ============  =========  ======================  ============
round          setup WNS ns  hold ns    electrical (extracted)  macro diodes
=============  ============  =========  ======================  ============
1              +0.121        +0.018     11 slew, 9 cap, 1 fan   6
2              +0.132        -0.018     1 slew, 1 fanout        1
3 (``shift``)  +0.288        +0.039     none                    0
4              +0.161        +0.039     none                    0
=============  ============  =========  ======================  ============

Each row is the round's own extraction at its end: setup at the slow
corner (in ``shift`` for round 3) and hold at the fast one; the next
round repairs what a row lists. No round met RSZ-0074, and no macro input
needed the slew buffer. The first round's extraction equals that of run
v1_8's first start (+0.121 ns, +0.018 ns) and not that of its second and
third starts (+0.133 ns, +0.011 ns), on the same routed database; the
cause of the difference was not looked for.

The finish stage split one clock leaf, ``u_sched.done_clk``'s leaf with
``alloc_cycles[3]`` and ``alloc_cycles[5]`` at 153.2 ps at the typical
corner, behind ``clock_leaf_buf_0``, and upsized no driver: the fourth
round left none over its capacitance limit.

Final checks
------------

``make final-checks`` passed on the final database: utilization 51.92%
(cells 718,140 um2), no instance, wire or GDS shape in the keep-out, every
macro input within 90% of the antenna limit with the macro's own metal,
the scan shift of 5,983 flip-flops on the final netlist and the SRAM read
path (432 of 432 bits). ``clk_core`` reaches its registers between 2.46
and 3.25 ns at the slow corner (0.79 ns, the gated branches), and its 13
port-path registers within 0.08 ns. The macro leads on the final
extraction at the slow corner:

==========  ==========  ==========
macro       lead ns     run v1_8
==========  ==========  ==========
u_desc      0.477       0.478
u_fmap0     0.461       0.460
u_fmap1     0.513       0.513
u_hist      0.316       0.308
u_q0        0.555       0.526
u_q1        0.563       0.567
u_q2        0.552       0.539
u_q3        0.476       0.479
==========  ==========  ==========

``scripts/detours.py`` counts 27 of 40,760 routed nets longer than twice
their half-perimeter plus 200 um (run v1_8: 23).

Sign-off
--------

``signoff run signoff/yeppoon_chip.toml -j 8 --out build/signoff/full
--record`` on the final database, in the clone at ``1dae5d3`` (``222f917`` with
only the views' run name changed), took 58 minutes, its DRC with the extra rules
3,458 s of them beside the other checks, and ended in SIGNOFF PASS with 29
checks passed (frozen, rebuilt, levels, faults and record not
applicable). Its DRC ran the kit's deck with the extra rules, TM2.bR
among them, 863 rules and the density rules, and counted no marker; it
notes 788 Pad.fR markers where the kit's bond pads meet its I/O cells,
which it does not count. LVS matched 27 of 27 cells. ``699b64b`` commits
the figures it recorded.

=========================  ===================  ===================
figure                     run v1_9             run v1_8
=========================  ===================  ===================
setup, func and bist       +0.205 ns            +0.163 ns
setup, shift               +0.288 ns            +0.406 ns
hold (fast)                +0.039 ns            +0.045 ns
clock-pin slew (typical)   118.8 ps             117.8 ps
power                      42.76 mW             42.75 mW
IR drop VDD / VSS          0.70% / 0.57%        0.69% / 0.57%
cell area                  718,140 um2          718,537 um2
utilization                51.92%               51.94%
cells at synthesis         41,189               41,189
=========================  ===================  ===================

The worst setup path in func and bist is the scheduler's budget step
(``u_sched.g_lane[2].u_lane.budget[4]`` to ``budget[14]``) at the slow
corner, and the worst hold path ``u_q1.u_port.rdata[33]`` into
``u_q1.u_port.macro_bist_addr[3]`` at the fast corner, in every mode. The
worst shift path is the ``spi_miso`` output. The power breaks down as
clock 9.57, registers 9.63, pads 22.01, logic 0.86 and macros 0.69 mW,
and the IR drop's worst point on ``VDD`` is 8.34 mV. The clock-pin slew's
worst pin is ``u_sched.alloc_number[0]``. Gate-level simulation ran all
twelve bench runs on the synthesised and on the final netlist (24 of
24).

Antenna deck with diodes by layer
---------------------------------

The kit's antenna deck, with a diode or driver counted only from the
layer that joins it (made as in `Antennas at the SRAM inputs <macro_antennas.rst>`_),
ran on the final GDS in 27 minutes on one thread. It found one
gate input at a cumulative ratio of 200.46 against 200: the ``A`` input of
the hold buffer ``hold7752`` (``sg13g2_dlygate4sd3_1`` at x = 699.4 um,
y = 574.6 um) on ``u_core.queue_wdata[16]``, 167.6 of it on Metal3. The
router's count and sign-off's antenna check pass it. Run v1_7 had one
such input at 200.56; the deck was not run on run v1_8.

Release run
-----------

The release run on the same build at ``699b64b``, ``signoff run
signoff/yeppoon_chip.toml --release -j 8 --out build/signoff/release``,
took 31 minutes and ended in SIGNOFF PASS with 30 checks passed, the
record check on all 20 figures among them, and no check not run. Its DRC
ran the kit's deck without the extra rules, as the sign-off command does
on a release of over 10,000 cells, and noted so.

Not run
-------

No extra ECO round was tried for setup margin, and the difference
between the first ECO rounds of this run and of run v1_8's later starts
was not traced.
