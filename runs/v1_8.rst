Core ring at the wide-line space: release 1.5's first build
===========================================================

Run v1_8 builds release 1.4's RTL with the core power ring's ``VDD`` and
``VSS`` halves 5 um apart (commit ``581e6ea``; they were 2 um apart). Both
halves are 10 um wide and run beside each other round the core, and the
kit's rule TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um
over a parallel run of more than 50 um. Release 1.4's GDS broke it on the
south and north sides, where the ring is on TopMetal2. The sign-off
configuration now runs the kit's extra rules, TM2.bR among them, on every
whole sign-off run (``46d7f48``).

It ran at 8 threads from an empty ``build/`` on a clone of the main
branch with ``make final-checks`` and was started three times; each
start kept the stages before the one whose files changed. Its flow
changes are release 1.5's; `run v1_9 <v1_9.rst>`_, the release's build,
reran the whole flow from an empty ``build/`` with them.

Synthesis and floorplan
-----------------------

Synthesis and the floorplan are those of run v1_7: 605,362 um2 of logic
with scan, the core at 2,040.48 x 1,549.80 um at (392.16, 362.88), the
keep-out at x = 2,182.64 to 2,432.64 um in die coordinates, and 5,983 scan
flip-flops on chains of 1,496, 1,496, 1,496 and 1,495.

On the south side the ring's ``VDD`` half now runs at y = 333.38 to
343.38 um and its ``VSS`` half at 348.38 to 358.38 um, 5.00 um apart, and
on the north side at 1,932.18 to 1,942.18 and 1,917.18 to 1,927.18 um. A
KLayout probe of the TopMetal2 drawing layer, run on the GDS of the second
start below (which has the same grid), found no two edges closer than
5 um over a run of more than 50 um among its 2,674 shapes (209 of them
wider than 5 um); on a test layout of two such lines 2 um apart it found
the pair. The probe is not a project check; sign-off's extra rules are.

Stages
------

=============  ============  ============  ==========  =====================
stage          setup WNS ns  setup TNS ns  hold ns     run v1_7 (WNS, hold)
=============  ============  ============  ==========  =====================
3_place        +0.016        0.000         -0.670      +0.016, -0.670
4_cts          +0.003        0.000         +0.049      +0.003, +0.049
5_1_grt        +0.011        0.000         -0.096      +0.010, +0.001
5_2_route      -0.105        -0.142        -0.067      -0.062, +0.059
=============  ============  ============  ==========  =====================

Hold is the fast corner's after the tree and at global route, and the
slow corner's after detailed route. Placement and the tree are the same
as run v1_7's to the last figure; global and detailed routing are not.
Global route left no congested gcell and detailed route no router
violation.

First start: RSZ-0074 in timing repair
--------------------------------------

The first start, at ``581e6ea``, stopped in the fourth ECO round, in the
timing repair before its first move:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout3312/X' and net 'net3311' at grid (1119600, 1378800): found route to 1 pins, expected 4

The ECO script caught this error only in ``repair_design`` (runs v1_5 to
v1_7 met it there). On a copy of that round's input the timing repair
stopped the same way with ``net3311`` set dont_touch, and again with
``-skip_buffering``. Run on placement estimates, as ``repair_design``
already does after that error, the round ended at +0.098 ns setup and
+0.039 ns hold on its own extraction, with no electrical miss.
``586d503`` makes the ECO's timing repair fall back the same way.

Second start: a macro input's slew
----------------------------------

The second start reran the four ECO rounds with that fallback, which none
of them needed this time, and went on to the GDS. Its first round's
extraction differed from the first start's (setup +0.133 against
+0.121 ns, hold at fast +0.011 against +0.018 ns) although the two starts
legalised the same cells to the same places; the detailed routing of that
round is the first difference found, and its cause was not looked for.
Its fourth round ended with one slew miss, and ``signoff run
signoff/yeppoon_chip.toml --only electrical`` on its final database failed
on it in all three modes:

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_q0.u_macro/A_MEN 0.6175 ns (at most 0.5952)

``u_q0``'s ``A_MEN`` is driven by an ``sg13g2_nor2_1`` beside the macro
through 13 fF and 0.2 kOhm of wire. The nor2's own inputs arrive with
edges of 1.87 ns (from a placement fanout buffer with 0.30 pF) and
0.76 ns, and it passes them on; the wire adds almost nothing. Run v1_7
showed the same at ``u_desc``'s ``A_MEN`` (0.63 ns after its second
round), which its fourth round happened to mend. ``84dd001`` puts a
buffer beside the driver of every macro input over its slew limit, in
the step of each ECO round that already buffers drivers without a
stronger variant.

Third start: ECO rounds, then a capacitance miss
------------------------------------------------

The third start took the second's routed database and reran the four ECO
rounds with the buffer step:

=============  ============  =========  ======================  ============
round          setup WNS ns  hold ns    electrical (extracted)  macro diodes
=============  ============  =========  ======================  ============
1              +0.133        +0.011     3 slew, 6 cap, 4 fan    6
2              +0.108        +0.013     1 slew, 1 fanout        3
3 (``shift``)  +0.319        +0.046     1 fanout                1
4              +0.134        +0.045     1 cap, 1 fanout         0
=============  ============  =========  ======================  ============

Each row is the round's own extraction at its end: setup at the slow
corner (in ``shift`` for round 3) and hold at the fast one. The slew miss
after round 2 is ``u_q0``'s ``A_MEN`` at 0.61 ns; round 3 buffered its
driver. The fanout counts are antenna diodes, which sign-off counts as
capacitance. No round met RSZ-0074.

The fourth round left ``u_q3.u_port.rdata[10]``, a capture register whose
read net repair leaves alone, at 0.31 pF against 0.30, and sign-off's
electrical check on that final database failed on it at 311.5 fF in all
three modes. The rounds upsize such a driver before their repair, but this
net grew in the fourth round's own rerouting, and nothing follows that
round. ``ee4b06e`` lets the finish stage upsize a driver over its
capacitance limit on the last round's slow extraction and place and route
it again with the clock leaves' buffers; only the finish stage and what
follows it ran again.

Finish stage
------------

The finish stage split one clock leaf, ``u_sched.done_clk``'s leaf with
``alloc_cycles[3]`` and ``alloc_cycles[5]`` at 157.1 and 157.0 ps at the
typical corner, behind ``clock_leaf_buf_0``, and upsized
``u_q3.u_port.rdata[10]`` from ``sg13g2_sdfrbpq_1`` to
``sg13g2_sdfrbpq_2``. A partial sign-off run (``--only
electrical,slack,clocks``) on the final database then passed all three:
setup +0.163 ns, hold +0.045 ns, no electrical miss.

Final checks
------------

``make final-checks`` passed on the final database: utilization 51.94%
(cells 718,537 um2), no instance, wire or GDS shape in the keep-out, every
macro input within 90% of the antenna limit with the macro's own metal,
the scan shift of 5,983 flip-flops on the final netlist and the SRAM read
path (432 of 432 bits). ``clk_core`` reaches its registers between 2.49
and 3.27 ns at the slow corner (0.79 ns, the gated branches), and its 13
port-path registers within 0.08 ns. The macro leads on the final
extraction at the slow corner:

==========  ==========  ==========
macro       lead ns     run v1_7
==========  ==========  ==========
u_desc      0.478       0.452
u_fmap0     0.460       0.459
u_fmap1     0.513       0.518
u_hist      0.308       0.422
u_q0        0.526       0.529
u_q1        0.567       0.612
u_q2        0.539       0.594
u_q3        0.479       0.554
==========  ==========  ==========

``scripts/detours.py`` counts 23 of 40,773 routed nets longer than twice
their half-perimeter plus 200 um (run v1_7: 20).

Sign-off
--------

``signoff run signoff/yeppoon_chip.toml -j 8 --out build/signoff/full
--record`` on the final database at ``ee4b06e`` took 57 minutes and ended
in SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels, faults and
record not applicable). Its DRC ran the kit's deck with the extra rules,
863 rules and the density rules, in 55 minutes, and counted no marker; it
notes 788 Pad.fR markers where the kit's bond pads meet its I/O cells,
which it does not count. ``222f917`` commits the figures it recorded.

=========================  ===================  ===================
figure                     run v1_8             run v1_7
=========================  ===================  ===================
setup, func and bist       +0.163 ns            +0.002 ns
setup, shift               +0.406 ns            +0.855 ns
hold (fast)                +0.045 ns            +0.046 ns
clock-pin slew (typical)   117.8 ps             136.7 ps
power                      42.75 mW             42.70 mW
IR drop VDD / VSS          0.69% / 0.57%        0.65% / 0.56%
cell area                  718,537 um2          717,394 um2
utilization                51.94%               51.90%
cells at synthesis         41,189               41,189
=========================  ===================  ===================

The worst setup path is the scheduler's floor step
(``u_sched.room_diff[24]`` to ``floor_diff[23]``) at the slow corner, and
the worst hold path ``u_q1.u_port.rdata[33]`` into
``u_q1.u_port.macro_bist_addr[3]`` at the fast corner. The worst shift
path is the ``spi_miso`` output. The power breaks down as clock 9.57,
registers 9.62, pads 22.01, logic 0.84 and macros 0.69 mW. The clock-pin
slew's worst pin is ``u_sched.alloc_number[0]``. Gate-level simulation
ran all twelve bench runs on the synthesised and on the final netlist
(24 of 24).

A release run on the same build at ``222f917`` (``signoff run
signoff/yeppoon_chip.toml --release -j 8 --out build/signoff/release``)
had passed every check up to and including ``mutants`` when the machine
was shut down about 24 minutes in, with ``drc``, ``lvs`` and ``record`` still
running. Its verdict is not known, and the build was lost with the
machine.

Not run
-------

Synthesis to routing ran at ``581e6ea``, the ECO rounds at ``84dd001``
and the finish stage onwards at ``ee4b06e``; run v1_9 reran them all at
``222f917``. The kit's antenna deck with diodes counted by layer, which
found one gate input at 200.56 on run v1_7's GDS, was not run on this
one.
