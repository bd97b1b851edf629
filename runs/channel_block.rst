Channels kept free of logic
===========================

Run channel_block tried the third fix of the electrical class: keeping
logic out of the channels between facing macros during global placement.
It was not adopted. Its flow is the one of commit ``59031f7``, which adds
to commit ``6d28a8a`` a soft placement blockage over each channel between
two macros whose pin edges face each other (channels A, S and B of the
floorplan), less the two capture register rows in front of each pin
edge, present during global placement only. Commit ``babb8d3`` takes it
out again.

The run started from build A's power grid database of run v1_0
(``2_3_pdn.odb``, the same inputs as at ``59031f7``), and ran placement,
the clock tree, global and detailed routing and the four ECO rounds, every
stage at 8 threads, outside make in a folder of its own. It was not
taken to the GDS or to sign-off.

Why the three nets detoured
---------------------------

In run v1_0 the three nets that failed sign-off's slew and capacitance
limits were 422, 355 and 809 um long after detailed routing, and 2,136,
2,090 and 1,991 um after the ECO's first round (``scripts/detours.py`` on
each stage's database). That round moved 315 new or resized cells and
shifted 1,065 neighbours, and routed 2,509 nets again. The global router,
working incrementally beside every routed net, found no room left in the
channel between ``u_q2`` and ``u_q3``: ``_38800_`` now leaves its driver
at x = 1,330 um upward over ``u_q3`` on Metal5 to y = 1,916 um, runs west
past the macro column to x = 338 um, and comes back east along the
channel. Counted over the whole chip, 23 routed nets had a wire longer
than twice their pins' half-perimeter plus 200 um after routing, and 50
after the first ECO round. The same rerouting is why that round ended at
-1.035 ns on its own extraction, against +0.170 ns on its estimates.

Placement cells in the channels (logic cells, capture registers not
counted), on the placed database of each run:

==========  ==============  ================
channel     run v1_0        channel_block
==========  ==============  ================
A           2,005 cells     4 cells
S           5,567 cells     10 cells
B           1,761 cells     2 cells
==========  ==============  ================

Figures
-------

Flow's own, slow corner setup and slow hold, on the estimates before the
route and on each round's extraction after it:

===========  =====================  =====================
stage        run v1_0               channel_block
===========  =====================  =====================
3_place      -0.006                 -0.001
4_cts        -0.362 / +0.032        -0.351 / +0.203
5_1_grt      -0.005 / -0.287,       +0.018 / +0.134,
             12 overflow passes     7 overflow passes
5_2_route    -0.052 / -0.329,       +0.219 / +0.134,
             23 detoured nets       1 detoured net
5_3_eco_1    -1.035, 30 slew,       +0.286, 0 slew,
             17 cap, 5 fanout       5 cap, 15 fanout
5_3_eco_2    +0.167, 2 cap,         +0.293, 3 fanout
             1 fanout (v1_1)
5_3_eco_3    +0.112 (shift), no     +0.324 (shift), 1 cap,
             miss (v1_1)            2 fanout
5_3_eco      +0.167, no miss        -0.233, 1 fanout
             (v1_1)
===========  =====================  =====================

The v1_0 column from 5_3_eco_2 on is run v1_1, whose flow differs from
v1_0's only by the ECO's buffering of weak drivers. The global router's
wirelength was 4,028,896 um in v1_0 and 4,036,413 um here, with no
overflow left in either. The first ECO round legalised at the first try
(185 cells, largest move 17.6 um; v1_0: at the third, 315 cells), and
routed 1,213 nets again. After the last round two nets were detoured
(v1_1: 42).

Why it was not adopted
----------------------

The blockages did what they were for: the channels carried the macros'
own nets, and the ECO's rerouted nets no longer detoured. But the logic
that reads the capture registers now sits beyond the channels' east ends,
so the registers' read-data nets run up to 1 mm. The first ECO round's
antenna repair put 159 diodes on 59 rerouted nets (up to 15 on one), and
sign-off and the Liberty fanout limit of 8 count each diode as a load.
Each round's ``repair_design`` then split the nets with
``sg13g2_buf_1`` cells, the next round's antenna repair pushed some of
those to nine loads, and the last round ended with this path::

  u_core.u_q1.u_port.rdata[45]/Q (sg13g2_sdfrbpq_1)   0.215 pF  1.355 ns slew
  fanout7764/X (sg13g2_buf_1)                          0.208 pF  1.313 ns
  fanout7870/X (sg13g2_buf_1)                          0.227 pF  1.434 ns
  fanout7904/X (sg13g2_buf_1)                          0.211 pF  1.332 ns
  fanout7908/X (sg13g2_buf_1), 9 loads                 0.245 pF  1.546 ns
  ... u_core.u_packer.half[77]/D                       slack -0.233 ns

Run v1_1, with the ECO's buffering alone, ended its rounds with no
electrical miss at +0.167 ns, so the flow went back to the placement of
v1_0. Keeping the channels free would need the read-data nets buffered
at the channel mouths before routing and a fanout margin for the antenna
diodes; that has not been tried.
