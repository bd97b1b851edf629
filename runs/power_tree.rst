Clock tree sizes at the tree stage
==================================

The clock network of release 1.1 took 30.11 mW of its 76.21 mW at
sign-off (run v1_1), and the tree builder had put ``sg13g2_buf_16`` at
every level. These attempts rebuilt only the tree stage on run v1_1's own
placed database (``3_place.odb`` of the rebuild at commit ``532998d``, the
RTL of release 1.1), each with one set of sizes for the tree builder, and
judged it with ``flow/clock_power.tcl``: typical corner, placement
parasitics at nominal RC, only the clocks toggling, and each gated branch
of the nine gates of release 1.1 scaled to its gate's workload share.
Attempts e2 to e7 stopped after the tree and its reports, before timing
repair; e1 ran the whole stage. Every run used 3 or 4 threads outside make.

On run v1_1's own tree the script gives 30.87 mW for the clock group
against sign-off's 30.11 mW on the routed and extracted chip, so the tree
stage predicts the clock power closely.

Attempts
--------

Clock power in mW, with every gated branch running and at the workload's
gate shares. Sequential power with only the clocks toggling is the
registers' own clock-pin power, 22.3 to 22.8 mW free-running and 19.8 to
20.3 mW at the shares in every attempt.

.. list-table::
   :header-rows: 1

   * - run
     - sizes: buffer list, root, trunk, leaf, distance
     - depth
     - free-running
     - at shares
     - clk_core skew, slow
     - main masters
   * - v1_1
     - builder's choice, 100 um
     - 15-16
     - 36.80
     - 30.87
     - 0.488 ns
     - 1,459 buf_16
   * - e1
     - all, buf_16, none, buf_2, 100 um
     - 15-16
     - 23.91
     - 17.95
     - 0.491 ns
     - 730 buf_2 leaves, buf_16 trunk
   * - e2
     - all, buf_16, buf_8, buf_2, 200 um
     - 9-10
     - 18.40
     - 14.04
     - 0.544 ns
     - 216 buf_16, 311 buf_8
   * - e3
     - all, buf_16, buf_4, buf_2, 300 um
     - 7-8
     - 19.32
     - 15.07
     - 0.688 ns
     - 360 buf_16, 133 buf_4
   * - e4
     - 2, 4 and 8, buf_16, buf_8, buf_2, 200 um
     - 9-10
     - 18.09
     - 13.74
     - 0.544 ns
     - 216 buf_16, 311 buf_8

Causes and choice
-----------------

Most of the old tree's power was the internal power of ``sg13g2_buf_16``:
763 of them at the leaf level alone took 12.7 mW, each driving eight clock
pins. Smaller leaves (e1) saved 12.9 mW, and a trunk of ``sg13g2_buf_8``
every 200 um (e2) cut the depth from 15 or 16 buffers to 9 or 10 and saved
another 5.5 mW. A longer distance with ``sg13g2_buf_4`` on the trunk (e3)
left more ``sg13g2_buf_16`` and more skew. Taking ``sg13g2_buf_16`` out of
the buffer list (e4) changed little, because the builder still used the
root buffer at 216 branch points, so the flow now names ``sg13g2_buf_8`` as
the root too.

In e1 the ``sg13g2_buf_2`` leaves reached 0.173 ns of clock slew at the slow
corner (``u_core.u_sched.granted[93]/CLK``) before routing, against the
flow's 0.18 ns, and run v1_1 had 0.097 ns there. The flow therefore takes
``sg13g2_buf_4`` leaves, one size up, which the design review asked for
(CG-5). What remains is mostly the leaves' nets, which carry the 2.9 fF
clock pins of every register, and only clock gates save that.

The macro leads stayed within the tree stage's window in every attempt
(0.53 to 0.64 ns at the slow corner in e2 and e4). ``clk_core`` insertion
fell from 3.13 ns (mean, slow) in v1_1 to 2.85 ns in e2 and e4. In e1,
setup after repair was -0.514 ns at the slow corner on the ``out_clk``
output bus, whose hold and setup the flow leaves to sign-off, against
-0.362 ns in v1_1 at the same point.

Not run
-------

None of these attempts was routed. The combination taken into run v1_2
(``sg13g2_buf_8`` root and trunk, ``sg13g2_buf_4`` leaves) was not tried
alone on release 1.1's placement, so its figure is that of run v1_2's own
tree stage, with the new clock gates.
