Core sized from the cell area in the frozen die
===============================================

Run v1_5 is the first build with the core width derived from the
synthesized cell area again, inside the die that was frozen at RTL freeze.
Release 1.2's sized tree and clock gates had taken about 68,000 um2 of
cells out of the core that was sized for release 1.1, which left it at
50.00% (run v1_4). The flow now sizes the core with the growth that run
v1_4 measured and centres it in the die. It ran at 8 threads from an empty
``build/`` on a copy of the working tree that was then committed unchanged
as the floorplan commit.

Floorplan
---------

``reports/2_1_floorplan.txt``:

::

    logic area with scan       596142.9 um2
    macro area                 923879.8 um2
    planned core area         3140942.1 um2 at 0.52, cells times 1.19
    core                    2027.04 x  1549.80 um at (398.88, 362.88)
    die                     2824.80 x  2275.56 um
    channels A S B           141.30   259.22   133.74 um
    keep-out               2175.92 1662.68 2425.92 1912.68

.. image:: v1_5_place.png
   :width: 480
   :alt: placed yeppoon_chip of run v1_5 with the 2,027.04 um core

The die is the frozen one to the site. The west macro column and the
channels keep their heights, and the east region loses 77.76 um of width.
The floorplan check passed on the placed design:

::

    placed utilization 49.81%, expected after routing 51.86% (cells times 1.10)
    pass expected routed utilization 51.86% within 1 point of 52%
    FLOORPLAN PASS

Stages
------

=============  ============  ============  ==========  =====================
stage          setup WNS ns  setup TNS ns  hold ns     run v1_4 (WNS, hold)
=============  ============  ============  ==========  =====================
3_place        +0.019        0.000         -0.682      +0.001, -0.661
4_cts          -0.001        -0.001        +0.070      -0.280, +0.072
5_1_grt        +0.016        0.000         -0.094      -0.776, +0.050
5_2_route      -0.162        -2.122        +0.033      -0.523, -0.025
=============  ============  ============  ==========  =====================

Hold is the fast corner's after the tree, and the slow corner's after
detailed route, as the route stage reports it. Detailed route left no
router violation. Global route left no congested
gcell. Its hold misses at the fast corner, nine endpoints and -0.590 ns in
all, are the write-data registers of ``u_adapt3`` (``wr_data_reg[0]`` at
-0.094 ns from ``u_adapt3.dnp_reg[7]``), whose clock arrives at 1.40 ns
against 1.03 ns at their launching registers. The ECO rounds repair hold
with a margin of 0.05 ns.

ECO rounds
----------

=============  ============  =========  ======================  ============
round          setup WNS ns  hold ns    electrical (extracted)  macro diodes
=============  ============  =========  ======================  ============
1              -1.078        +0.018     13 slew, 10 cap, 3 fan  6
2              +0.124        +0.025     1 fanout                3
3 (``shift``)  +0.275        +0.045     none                    1
4              stopped       n/a        n/a                     n/a
=============  ============  =========  ======================  ============

The first round's extraction missed setup by 1.078 ns from
``u_packer.pipe_sel[1]`` into the packer's halves (run v1_4: -0.013 ns),
and its slew misses included repair buffers (``wire2935`` to
``wire2940``) at up to 3.37 ns against 2.51. The second round repaired
both.

The fourth round stopped in its second ``repair_design``, after hold
repair, on a net that no round had touched:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_38087_/Y' and net '_07382_' at grid (478800, 1177200): found route to 1 pins, expected 2

``_07382_`` joins an ``sg13g2_inv_4`` to two gates within 12 um of it. The
cause is not found yet, so the build has no ECO database, GDS or final
checks. A copy of the round outside the flow, in which that
``repair_design`` may stop and the round goes on, ended at setup
+0.127 ns, hold +0.051 ns and no electrical miss on its extraction. It is
not adopted: a repair step that stops part way is no fix.

Macro leads
-----------

At the tree stage the leads were 0.50 to 0.64 ns at the slow corner, as
in run v1_4. On the route stage's extraction those of ``u_q1``, ``u_q2``
and ``u_q3`` had fallen to 0.22, 0.24 and 0.19 ns (run v1_4: 0.38 ns at
worst), and the ECO's ladder, whose fastest cell is ``sg13g2_buf_8``,
brought them only to 0.287, 0.351 and 0.285 ns by the fourth round. Two
of them lie under the final checks' 0.3 ns, so the tree stage's aim of
0.55 ns has to rise, or the ladder needs a faster step, before this
floorplan can pass.

Not run
-------

The fourth ECO round, the GDS, the final checks and the sign-off run. The
build is not signed off.
