Outline at RTL freeze
=====================

The RTL is frozen at commit ``3f09b41``. Run closure_eco took it through
every stage to the filled GDS with the flow of commit ``37d4d61``, and its
remaining misses (shift-mode recovery from ``scan_en``, the ``spi_miso``
output in shift, eleven capture registers over 300 fF and one clock pin's
slew) all lie in the layout, so no report asks for an
RTL change.

The figures below are from ``make final-checks`` on that run's final
database, which computes utilization as sign-off does: standard cells
without fill and decap, plus macros, over the whole core.

==============================  ====================================
item                            value
==============================  ====================================
routed standard-cell area       773,562 um2
macro area (eight SRAMs)        923,880 um2
core                            2,104.80 x 1,549.80 um at (360.00, 362.88)
die                             2,824.80 x 2,275.56 um
core area                       3,262,019 um2
utilization                     52.04%
==============================  ====================================

The floorplan sizes the core from the synthesised cell area with 22% of
growth for the tree, repair and hold buffers and 13% for routing, and the
routed design came to 52.04%, within 0.04 points of the specification's
52%. The core is 1,549.80 um high, above the 1,450 um that the east side's
19 pad sites of 80 um need (15 signal pads with ``out_clk`` in the middle of
the data group, and the two supply pairs beside the keep-out). The
floorplan check of ``make ci`` passes on the placed database of this run
and places every pad on its side.

The sign-off limits carry the outline as a goal on the die area: 6,427,000
to 6,429,000 um2 around the 2,824.80 x 2,275.56 um die (6,428,002 um2). The
floorplan derives it from the same settings each time, so a change in the
cell area shows up in these figures and fails that goal.
