Floorplan
=========

Data flows from west to east. The stream inputs enter on the west and north
sides, and six of the eight SRAM macros stand in a column along the west edge
of the core, with the receivers and the scheduler in the channels between
them. The packer, the BIST controller and the output formatter fill the
region to the east, where the output pads are, and the two frame maps sit on
its south edge. The macros stay together at the edges so that the
standard cells get one large, unbroken area, as is usual for macro-heavy
designs (Memory Macro Partitioning for Logic-on-Memory 3D ICs, section 3).

All sizes below rest on the cell estimate of the architecture, section
Floorplan. The first synthesis with scan replaces that estimate, the core is
then resized by the same arithmetic, and the outline is fixed at RTL freeze.

Utilization
-----------

Utilization is the figure that sign-off computes after placement. It is the
area of the standard cells, without fill and decap cells, plus the area of
the macros, divided by the whole core area. The keep-out counts as core
area. The routed design must land at 52%, within one point.

The macro areas come from the kit's LEF sizes.

==========================  =====  ===============  ==========
instances                   count  size (um)        area (um2)
==========================  =====  ===============  ==========
``u_q0`` .. ``u_q3``        4      784.48 x 191.34  600,409.6
``u_hist``                  1      784.48 x 118.78  93,180.5
``u_desc``                  1      596.48 x 118.78  70,849.9
``u_fmap0``, ``u_fmap1``    2      416.64 x 191.34  159,439.8
total                       8                       923,879.8
==========================  =====  ===============  ==========

The cell area is an estimate: about 5,000 scan flip-flops at
64 um2 and 26,000 other cells at 10 um2, which is 580,000 um2 after
synthesis. Clock tree, timing repair and hold buffers add 15 to 20% on this
kit, so the core is sized for 1.18 times the synthesized area, about 685,000 um2
routed.

Core and die
------------

The core height is set by the west column (next section), which needs
1,542.9 um, so it is set to 1,550 um. The width then follows from the
utilization target::

   core area  = (685,000 + 923,880) / 0.52     = 3,094,000 um2
   core width = 3,094,000 / 1,550              = 1,996 um, taken as 1,995 um
   check      = 1,608,880 / (1,995 x 1,550)    = 52.0 %

Across the expected growth of 15 to 20%, the same core gives 51.4% to 52.4%,
inside the one-point tolerance. When the first synthesis reports its cell
area, the height stays at 1,550 um and the width is recomputed from that area
times 1.18.

At RTL freeze the die was fixed at 2,824.80 x 2,275.56 um, around a core
of 2,104.80 x 1,549.80 um that held release 1.1's cells at 52.04% (run
record freeze). The die stays. The sized clock tree and the clock gates of
release 1.2 took about 68,000 um2 of cells out and left that core at
50.00%, so the core width is again derived from the synthesized area, with
the growth that run v1_4 measured from synthesis to the routed design
(1.186), and the core is centred in the frozen die::

   core area  = (605,362 x 1.19 + 923,880) / 0.52   = 3,162,039 um2
   core width = 3,162,039 / 1,549.80               = 2,040.3 um, taken as 2,040.48 um
   ring       = (2,824.80 - 2,040.48) / 2           = 392.16 um on the west and east sides

The width is a whole number of 0.48 um sites that leaves the same ring on
both sides. The south and north rings stay 362.88 um deep.

The ring around the core is 360 um deep on every side:

=======================================  ========
layer of the ring, from the die edge     depth
=======================================  ========
seal ring and its spacing                70 um
bond pads (the kit's 70 x 70 um pad)     70 um
I/O pads (``sg13g2_IOPad*``)             180 um
core power ring and its gaps             40 um
total                                    360 um
=======================================  ========

The die is therefore 1,995 + 720 = 2,715 um wide and 1,550 + 720 = 2,270 um
high, about 6.16 mm2. With the frozen die and the narrower core above, the
core ring's gap on the west and east sides grows from about 40 to 74 um.

Pad rows
--------

Each pad is 80 um wide, and a 180 x 180 um corner cell closes each corner.
Between two corner cells a side offers the core edge plus the 40 um ring at
both ends, that is the core edge plus 80 um. At the estimated core of
1,995 x 1,550 um:

======  =====  =========  ==============
side    pads   used (um)  available (um)
======  =====  =========  ==============
west    12     960        1,630
north   17     1,360      2,075
east    19     1,520      1,630
south   12     960        2,075
======  =====  =========  ==============

The east side is the tight one. Its 19 sites need 1,520 um, so the core must
stay at least 1,520 - 80 = 1,440 um high, and 1,450 um is the floor.
At 1,550 um the east row has 110 um of pad filler left.

The keep-out takes 250 um of core edge on the north and east sides, and the
ring adds 40 um at the corner, so 290 um of each of those pad rows faces it.
The sites along that length carry supply pads or filler, never a signal
pad, so no signal has to route around the blocked corner. On the east side
all four supply pads go there, which leaves the rest of the row to the
output bus.

West column
-----------

The macros keep their pins on a horizontal edge. Their signal pins are on
Metal2, which runs vertically, along the bottom edge in R0, and their
``VDD``, ``VDDARRAY`` and ``VSS`` pins run upright on Metal4. Only R0, MX, MY
and R180 keep both of these, because a quarter turn would put the pins on a
vertical edge against the Metal2 direction and turn the supply pins across
the horizontal Metal5 stripes that must cross them.

The queues form two facing pairs, so the pins of two macros open into one
channel, and every channel opens to the east toward the packer. From the
bottom of the core:

============  ===========  ===========  ==========================================
item          height (um)  y (um)       orientation and use
============  ===========  ===========  ==========================================
``u_q0``      191.34       0            MX, pins up into channel A
channel A     140.00       191.34       ``ts0``/``ts1`` receivers, mode adaptation
                                        0 and 1, queue control and capture
                                        registers of ``u_q0`` and ``u_q1``
``u_q1``      191.34       331.34       R0, pins down into channel A
``u_hist``    118.78       522.68       MX, pins up into channel S
channel S     267.08       641.46       scheduler and its lanes, wrappers of
                                        ``u_hist`` and ``u_desc``
``u_desc``    118.78       908.54       R0, pins down into channel S
``u_q2``      191.34       1,027.32     MX, pins up into channel B
channel B     140.00       1,218.66     ``ts2``/``ts3`` receivers, mode adaptation
                                        2 and 3, queue control and capture
                                        registers of ``u_q2`` and ``u_q3``
``u_q3``      191.34       1,358.66     R0, pins down into channel B
total         1,550.00
============  ===========  ===========  ==========================================

The six macros take 4 x 191.34 + 2 x 118.78 = 1,002.92 um. With channels A
and B at 140 um and channel S at 260 um the stack needs 1,542.9 um, and
channel S takes the 7.1 um left over at a core height of 1,550 um. The
column is 784.48 um wide. ``u_desc`` is 188 um narrower than the others and sits at the
west edge, so the strip beside it opens onto the east region and takes
scheduler cells. The placement script keeps a halo around each macro and snaps every origin
to the row grid, so the channels come out a little narrower than tabled.

The packer reads four queues and writes nothing back, so each queue's data
path leaves its channel eastward and meets the packer in the centre of the
east region without crossing another channel. The BIST controller sits in
the east region too, and its broadcast is registered once at each macro group
(channel A, channel S, channel B and the frame maps). Each branch enters its
group through the same east opening as the data, so the BIST buses run
beside the data flow and never across it.

East region
-----------

The east region is 1,995 - 784.48 = 1,210.5 um wide. ``bb_packer`` and
``mbist_ctrl`` sit in its centre and ``out_formatter`` against the east pads.
The frame maps stand side by side on the south edge, ``u_fmap1`` in the
south-east corner and ``u_fmap0`` just west of it, both MX, so their pins
face up toward the formatter and the scheduler's write path. Together they
take 833.3 um, and the roughly 350 um of south edge west of them holds
``spi_slave`` and ``clock_reset``. ``clk_core`` enters near the middle of the south side, at
about x = 1,000 um in the core, which puts the clock root in that strip.
The top of the east region, at channel B's mouth and below the ``ts2`` and
``ts3`` pads, holds the synchronisers of the north-side inputs.

With the macros and the keep-out taken out, 3,092,250 - 923,880 - 62,500 =
2,105,870 um2 of the core is left for about 685,000 um2 of routed cells, a
local density of about 33%. The margin goes to the channel mouths, where the
macro pins and the packer's queue buses meet.

Keep-out
--------

The keep-out is the 250 x 250 um square at the north-east core corner,
at x = 1,790.48 to 2,040.48 um and y = 1,299.80 to 1,549.80 um from the
core's origin in the floorplan of the 2,040.48 um core (its die
coordinates are in the integration notes). It is 62,500 um2, 2.0% of the
core. It is a placement blockage and a routing blockage on every layer,
power grid included, so no straps, rails or vias enter it. The core power
ring runs outside the core and passes it on the outside.

Power grid
----------

The core ring is on TopMetal1 and TopMetal2, in the gap between the pads
and the core, and it is fed by the four core supply pairs, one on each side.
Its ``VDD`` and ``VSS`` halves are 10 um wide, 4.5 um off the core and 5 um
apart, so the ring is 29.5 um deep. The 5 um is the kit's space beside a
TopMetal2 line wider than 5 um over a parallel run of more than 50 um
(rule TM2.bR, one of the kit's recommended rules); the sign-off run checks
it with the extra rules (see the README).
Straps cross the core on TopMetal1 (vertical) and TopMetal2 (horizontal).
The standard-cell rows get Metal1 rails, tied up to TopMetal1 by via stacks.
Over the macros, horizontal Metal5 stripes cross their upright Metal4
``VDD``, ``VDDARRAY`` and ``VSS`` pins and are tied up to TopMetal1. Signals
route on Metal1 to Metal5 only, so over the macros, where Metal1 to Metal4
are blocked, signals use Metal5 between these stripes. TopMetal1 and
TopMetal2 carry nothing but supply. The die gets a seal ring and fill, and
the density rules are checked.

The static IR drop limit is 3% per rail, which is 32 mV at the slow corner's
1.08 V. The chip is signed off flat, so that whole limit belongs to this one
level. The estimate of 30 to 60 mW in ``func`` is 28 to 56 mA, at most about
14 mA per core supply pair, so the drop should stay well under the
limit. The strap widths and pitch are set in the grid script and held to the
limit by the IR drop analysis of the routed design.
