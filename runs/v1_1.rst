Release 1.1
===========

Run v1_1 is the flow of commit ``6d28a8a`` on the RTL of commit
``3f09b41``, every stage at 8 threads. Against run v1_0 it adds one step
to each ECO round: a driver over its slew or capacitance limit whose cell
has no stronger variant in the kit gets an ``sg13g2_buf_4`` beside it that
takes all its loads, after the round's last repair.

Two builds of it were made, each in a fresh clone with an empty
``build/``:

* Build A, cloned at ``6d28a8a``, ran ``make signoff
  SIGNOFF_ARGS=--record``: 108 minutes to the GDS on 8 threads, beside
  other runs. Its sign-off run found nothing failing under the two
  electrical rows of signoff/pending and failed on them for that reason
  ("remove the row"); it was stopped during DRC. The checkout was brought
  to commit ``a2c5cab``, which empties signoff/pending and names this run
  in the generated views and changes no file that the flow reads, and
  ``make signoff SIGNOFF_ARGS=--record`` was run again: every flow stage
  was up to date, so it ran the final checks, the views and the sign-off
  run, which passed and wrote runs/signoff.csv.
* Build B, cloned at ``e4c3720`` (the flow files of ``6d28a8a``, the
  sign-off configuration of ``a2c5cab``), ran ``make signoff
  SIGNOFF_ARGS=--record`` once: 72 minutes to the GDS on 8 threads with
  nothing else running, 9 minutes of final checks and views, and 44
  minutes of sign-off run. The runs/signoff.csv it wrote is byte for byte
  build A's. The release run was made on this build.

The flow repeats exactly at 8 threads: through the ECO's first round
(``5_3_eco_1.odb``) every database is byte for byte run v1_0's build A.

==============  ===============  ===================  ==========================================
stage           slow setup (ns)  hold (ns)            other
==============  ===============  ===================  ==========================================
3_place         -0.006           (not repaired)       as v1_0
4_cts           -0.362           +0.032 / +0.048      as v1_0
5_1_grt         -0.005           -0.287 / -0.113      as v1_0
5_2_route       -0.052           -0.329               as v1_0; 23 detoured nets
5_3_eco_1       -1.035           -0.018 / +0.017      as v1_0; 30 slew, 17 cap, 5 fanout
5_3_eco_2       +0.167           +0.036 / +0.045      3 drivers buffered; 2 cap, 1 fanout left
5_3_eco_3       +0.112           +0.059 / +0.053      shift mode; no miss left
5_3_eco         +0.167           +0.047 / +0.045      nothing to repair
==============  ===============  ===================  ==========================================

Hold is slow / fast; setup and hold are the flow's own, on each round's
extraction. A detoured net is one whose wire is longer than twice its
pins' half-perimeter plus 200 um (``scripts/detours.py``); the final
database has 42 of them (v1_0: 45).

The electrical class
--------------------

Run v1_0 failed sign-off's ``electrical`` check on three nets: slews up
to 5.98 ns against 2.51 and loads up to 466 fF against 300 at the slow
corner. Run channel_block traced the cause: the ECO's first round routed
2,509 nets again, among them these three, whose driver or load had been
shifted, and the global router, working incrementally beside every routed
net, found no room left in the channel between ``u_q2`` and ``u_q3`` and
took them about 2.1 mm round ``u_q3`` (422, 355 and 809 um after detailed
routing; 2,136, 2,090 and 1,991 um after the round). ``repair_design``
judges such a net on the extraction but buffers it by its estimate of the
straight route, which needs no buffer, and the upsizing finds no stronger
variant of ``sg13g2_a22oi_1`` or ``sg13g2_o21ai_1``. Three attempts were
made:

1. Routing the three nets again on v1_0's final database (run v1_0):
   4.41 ns and 340 fF were left.
2. Keeping logic out of the channels between facing macros during global
   placement (run channel_block): the detours went, but the capture
   registers' read-data nets grew to 1 mm, antenna diodes pushed the ECO's
   fanout buffers over the limit each round, and the last round ended at
   -0.233 ns with one fanout miss. Not adopted.
3. Buffering, in each ECO round, a driver that is over its limit and has
   no stronger variant (this run). Tried first on v1_0's fourth-round
   input (``5_3_eco_3``, on a copy): the round buffered the three nets and
   ended with no slew, capacitance or fanout miss on its own extraction,
   setup +0.167 ns. In this run the second round buffered the same three
   nets, and the rounds ended with none::

     ECO: _36972_ driven by _75867_ (sg13g2_o21ai_1) buffered by sg13g2_buf_4 for 1 loads
     ECO: _38799_ driven by _78249_ (sg13g2_a22oi_1) buffered by sg13g2_buf_4 for 1 loads
     ECO: _38800_ driven by _78251_ (sg13g2_a22oi_1) buffered by sg13g2_buf_4 for 1 loads

The detours themselves remain (42 nets on the final database); they cost
wire and delay, and the timing is met with them.

Final checks
------------

``make final-checks`` passed on the final database, with the same figures
in both builds:

* the read-path check, 432 of 432 ``A_DOUT`` bits on their capture
  register's D pin, and its bad case;
* the scan shift on the final netlist: four chains of 1,499, 1,498, 1,498
  and 1,498 flip-flops with 8 lockup latches, every bit compared;
* the keep-out on the database and the GDS, utilization 52.09%;
* the macro leads at slow, 0.415 (``u_q3``) to 0.590 ns (``u_fmap0``),
  inside 0.3 to 0.7 ns.

Sign-off run
------------

Build B's sign-off run (``signoff run signoff/yeppoon_chip.toml -j 8 --out
build/signoff/full --record``) ended::

  PASS  electrical   28 of 28 items passed, 269 s
  PASS  slack        60 of 60 items passed, 315 s
  PASS  clocks       27 of 27 items passed, 315 s
  PASS  lvs          27 of 27 items passed, 1079 s
  PASS  drc          3 of 3 items passed, 2646 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS yeppoon_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its lock check was not applicable, since the clone had no locked
reference beside it to compare; in build A's sign-off run and in the
release run below it passed (2 of 2 items), so build A's verdict was
29 passed. Build A's run gave the same 18 figures.

=======================================  ===================================
figure                                   run v1_1 (v1_0)
=======================================  ===================================
setup, func and bist, slow               +0.167 ns (+0.167)
setup, shift, slow                       +0.112 ns, ``spi_miso`` output (+0.112)
recovery from ``scan_en``, shift, slow   +1.124 ns (+1.131)
hold, every mode                         +0.045 ns, func at fast (+0.052)
clock-pin slew, typical                  59.1 ps (59.1)
slew, capacitance, fanout                no pin over (3 nets over)
power, ``test=workload``, typical        76.21 mW (76.21)
IR drop, VDD / VSS                       1.51% / 1.36% (1.51% / 1.36%)
utilization                              52.09% (52.08%)
cell area                                775,146 um2 (775,086)
DRC, LVS                                 clean, 27 of 27 (clean, 27 of 27)
=======================================  ===================================

The worst fanout is 8 of 8 (``_39939_``). The bench (20 of 20), gate
simulations (24 of 24), mutants (28 of 30, the survivors
``u_rx1.bit_count_reg`` and ``u_time.pps_event_reg`` as in
closure_clean), equivalence, crossings, the power grid and the antenna
check passed.

Release run
-----------

On build B, at commit ``e4c3720``, ``signoff run signoff/yeppoon_chip.toml
--release -j 8 --out build/signoff/release`` took 19 minutes (1,151 s)
with nothing else running and ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   28 of 28 items passed, 244 s
  PASS  lvs          27 of 27 items passed, 987 s
  PASS  drc          3 of 3 items passed, 1147 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS yeppoon_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared all 20 figures with runs/signoff.csv, and
report.json lists no check as not run. Not run inside the checks: the
kit's extra DRC rules, which the sign-off command leaves out of a release
of over 10,000 cells, and the insides of the macros, pads and bond pads,
which DRC and LVS take as the kit's black boxes (788 DRC markers where a
bond pad meets its I/O cell are not counted).

The tag ``v1.1`` is on the commit that adds this record, which differs
from ``e4c3720`` only in the README, the documents and the run records, so
every file that the flow and the sign-off command read is the same.
Release 1.1 is signed off.
