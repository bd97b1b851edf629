Release 1.2: the sized clock tree and clock gates
=================================================

Run v1_2 is the flow of commit ``8e9920f`` on the RTL of ``e4a874f``,
built in a fresh clone with an empty ``build/`` and ``make gds`` at 8
threads, beside other runs. Against run v1_1 it has the 44 clock gates of
the clocking section's Clock gating part, the sized clock tree of its
Clock tree part, the core width fixed at its frozen 2,104.80 um, and the
tree stage's power report. The clone started at ``6bdbcb2``; its first
tree stage left the gates in generate blocks without their delay buffers
(up to 0.38 ns early), and its second deleted its own database when the
power report stopped on those gates' names. Both were fixed
(``6cfd7a8``, ``8e9920f``), and the tree stage and everything after it ran
again from the same placement.

Tree stage
----------

``reports/4_cts_clock_power.txt``, typical corner, placement parasitics,
the 53 gated branches at their workload shares:

::

    total                          2196     12.197     12.200
    clock nets 1823, wire 217368 um (1823 nets by pin span)
    at the workload's gate shares (4566 cells below 53 gates): clock 9.796 mW, sequential 8.317 mW

The same report gives 30.87 mW and 20.31 mW on run v1_1's tree. The
``clk_core`` tree is 9 to 10 buffers deep, insertion 2.80 to 3.18 ns at the
slow corner (mean 2.96, skew 0.377 ns), and the macro leads are 0.479 to
0.619 ns.

=============  ============  ============  =========  ======================
stage          setup WNS ns  setup TNS ns  hold ns    other
=============  ============  ============  =========  ======================
4_cts          -0.280        -0.330        +0.072     1,623,373 um2 with macros
5_1_grt        -0.776        -9.553        +0.050     0 congested gcells
5_2_route      -0.523        -7.438        -0.025     0 router violations
ECO round 1    +0.009        n/a           +0.043     2 slew, 7 fanout misses
ECO round 2    +0.137        n/a           +0.041     2 slew, 2 fanout misses
ECO round 3    -0.742        n/a           +0.048     ``shift``, 1 fanout miss
ECO round 4    +0.153        n/a           +0.050     1 fanout miss
=============  ============  ============  =========  ======================

The slew misses left after the first rounds are the output pads' own pins,
which sign-off holds to their delay tables. The fanout miss left after the
last round is ``load_slew4176/X``, a buffer from placement repair that
drives 13 bits of ``u_q2``'s ``A_BIST_DIN``, which no round repaired. The worst setup paths after routing
ran from the descriptor SRAM's capture register into the scheduler's
``setup_share``, whose registers are behind the datapath gate, and at
global route from ``u_packer.pipe_sel`` into the packer's halves, whose
gated clock arrived 0.34 ns before the launching one.

Shift mode
----------

The third ECO round, in ``shift``, ended at -0.742 ns on its extraction:
the recovery of ``u_queue1.mem_wdata_reg`` from ``scan_en`` through the
reset bypass. Its capture clock, behind the queue's write-buffer gate,
arrived at 2.234 ns, about 0.7 ns before the free-running registers, and
two ``sg13g2_buf_1`` fanout buffers that repair had put into the reset
tree took 2.8 ns between them.

Detours
-------

``scripts/detours.py`` on ``5_2_route.odb``: 25 of 39,623 routed nets have a
wire longer than twice their half-perimeter plus 200 um (run v1_1: 23).

ECO round 4 ran in ``func`` and did not time ``shift`` again.

Final database
--------------

Final checks (``make final-checks``): keep-out clean on the database and the
GDS, the SRAM read path and the scan shift on the final netlist, and the
utilization listed as a miss at 50.00% (cells 707,081 um2 against 775,146
in run v1_1, macros 923,880 um2, core 3,262,019 um2). ``clk_core`` at the
slow corner on the extraction: insertion 2.461 to 3.126 ns, mean 2.708 ns,
against 2.80 to 3.18 ns and a mean of 2.96 ns estimated at the tree stage.
Clock-pin slew at the typical corner is 139 ps at
``u_core.u_sched.alloc_cycles[10]/CLK`` (run v1_1: 59 ps), behind the
21-register gate of the allocation statistics, and 210 ps at the slow
corner. ``scripts/detours.py`` on ``6_final.odb``: 23 of 39,844 nets (run
v1_1: 42).

Macro leads
-----------

The leads at the slow corner, estimated at the tree stage and on the final
extraction:

=============  ==========  =======  ======
macro          tree stage  final    change
=============  ==========  =======  ======
``u_desc``     0.519       0.436    -0.083
``u_fmap0``    0.594       0.507    -0.087
``u_fmap1``    0.619       0.521    -0.098
``u_hist``     0.524       0.481    -0.043
``u_q0``       0.538       0.461    -0.077
``u_q1``       0.530       0.371    -0.159
``u_q2``       0.509       0.430    -0.079
``u_q3``       0.479       0.469    -0.010
=============  ==========  =======  ======

Every lead fell. The macros' clock pins arrived 0.06 to 0.26 ns earlier on
the extraction than estimated (``u_desc`` 2.470 to 2.352 ns), and their
partner registers 0.10 to 0.38 ns earlier (``u_desc``'s 2.990 to 2.788 ns),
because the placement estimate at the slow corner's 1.12 times the nominal
capacitance makes the long trunk wires slower than the extraction does,
and the registers hang deeper in the trunk than the macro branches, which
end on short wires and delay cells. The ECO swapped ``u_fmap1``'s branch
buffer for a delay cell (0.639 to 0.522 ns) and ``u_q1``'s for
``sg13g2_buf_8`` (0.381 to 0.384 ns, the fastest of the ladder), so
``u_q1`` ends at 0.371 ns, inside the 0.3 to 0.7 ns of the final checks.
The tree stage's aim of 0.55 ns would have to rise by about 0.08 ns to
centre the leads.

Power
-----

``signoff run --only power`` on the final database, and
``scripts/power/breakdown.tcl`` on it (mW):

==============  ========  ========
group           run v1_1  run v1_2
==============  ========  ========
clock           30.112    9.277
sequential      22.536    9.573
combinational   0.860     0.831
macro           0.693     0.693
pad             22.007    22.010
all             76.208    42.384
==============  ========  ========

The tree stage's report predicted 9.80 mW of clock power and 8.32 mW of
register clock-pin power; the extraction gives 9.28 mW and 9.07 mW. Of
the clock power, 4.59 mW is the tree's cells (run v1_1: 19.79), 2.68 mW its
wire and 2.01 mW the register pins. The clock network has 2,196 cells, 888
of them on the free-running part of ``clk_core``, and 246,212 um of wire
(run v1_1: 196,689 um), since each gated branch hangs on a tap of its
own.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the build: the final checks
passed with the utilization listed, and the whole sign-off run took 54
minutes at 8 threads beside run v1_3's ECO rounds:

::

    FAIL  electrical   19 of 28 items passed, 311 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew4176/X 13 (at most 8)
    FAIL  slack        59 of 60 items passed, 368 s
            fail recovery/shift/slow_1p08V_125C: -0.76614 ns (at least 0), scan_en to u_core.u_queue1.mem_wdata_reg[42]/RESET_B; 64 of 5917 endpoints miss, by 32.91 ns in all
    PASS  drc          3 of 3 items passed, 2975 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL yeppoon_chip (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The fanout miss is the same pin in all nine modes and corners. Setup is
+0.153 ns in ``func`` and ``bist`` at the slow corner, hold +0.050 ns at
the fast corner in every mode, clock-pin slew 139.5 ps at typical, IR drop
0.65% (7.75 mV) on ``VDD``, and power 42.384 mW. LVS passed 27 of 27 and
the kit's DRC deck found nothing. The run wrote a ``runs/signoff.csv`` in
its clone, which is not committed, since the run failed.

Both failures come from the ECO rounds, and commits ``125aebe`` and ``26b9f06`` fix them
there: each round now splits a driver over the fanout limit into groups of
at most eight loads behind ``sg13g2_buf_4``, and swaps every
``sg13g2_buf_1`` and ``sg13g2_buf_2`` between a ``RESET_B`` pin and its
reset driver for ``sg13g2_buf_4``. Run v1_3 reruns the ECO stage and
everything after it with that flow on this build's routed database.

Not run
-------

The release run was not made on this build, since sign-off failed. The
gated branches' spread (2.46 to 3.13 ns) was not narrowed, and the tree
stage's macro-lead aim was not raised.
