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
=============  ============  ============  ==========  =====================

Hold is the fast corner's after the tree. Global route left no congested
gcell. Its hold misses at the fast corner, nine endpoints and -0.590 ns in
all, are the write-data registers of ``u_adapt3`` (``wr_data_reg[0]`` at
-0.094 ns from ``u_adapt3.dnp_reg[7]``), whose clock arrives at 1.40 ns
against 1.03 ns at their launching registers. The ECO rounds repair hold
with a margin of 0.05 ns.

Not run
-------

Detailed route, the ECO rounds, the GDS, the final checks and the sign-off
run were still to come when this record was written.
