Runs
====

Each row is one run of the flow that decided something. Slack figures are
the flow's own, at the slow corner (1.08 V, 125 C) with 5% derates and
0.26 ns setup uncertainty, with ideal clocks before the clock tree. Area is
the standard-cell area without fill, and utilization is cells plus macros
over the whole core, as sign-off computes it.

=========================  ===========  ========  ========  ========  ========  =====  ==========  ======
run                        stage        WNS ns    TNS ns    hold ns   overflow  DRC    cells um2   util %
=========================  ===========  ========  ========  ========  ========  =====  ==========  ======
trial_place_1              placement    -0.087    -0.087    -0.649    n/a       n/a    about 663k  51.53
trial_place_2              placement    -0.023    -0.076    -0.658    n/a       n/a    662,788     51.51
trial_cts_grt              global rte   -0.062    -0.204    -0.044    0         n/a    747,213     54.30
trial_place_3              placement    -0.008    -0.008    -0.655    n/a       n/a    see record  49.21
trial_route                ECO, GDS     +0.029    n/a       +0.061    0         0      749,959     51.71
trial_signoff              sign-off     -0.606    see rec.  -0.049    0         6,404  749,959     51.71
final_route                route        -0.144    -0.571    -0.194    0         0      761,921     52.02
closure_eco                ECO, GDS     +0.087    0.000     +0.052    0         0      773,562     52.04
closure_signoff            sign-off     -0.490    see rec.  +0.052    0         0      773,562     52.04
eco3_timing                sign-off     +0.080    0.000     +0.054    0         n/a    see rec.    n/a
closure_clean              ECO, GDS     +0.168    0.000     +0.052    0         0      773,355     52.03
closure_clean_signoff      sign-off     +0.034    0.000     +0.052    0         0      773,355     52.03
capture_anchor             ECO, GDS     +0.171    0.000     +0.037    0         0      773,945     52.05
capture_anchor_signoff     sign-off     +0.171    0.000     +0.037    0         0      773,945     52.05
release_trial              ECO          +0.199    0.000     +0.032    0         0      see rec.    n/a
v1_0                       ECO, GDS     +0.167    0.000     +0.052    0         0      775,086     52.08
v1_0_signoff               sign-off     +0.112    0.000     +0.052    0         0      775,086     52.08
channel_block              ECO          -0.233    see rec.  see rec.  0         n/a    see rec.    n/a
v1_1                       ECO, GDS     +0.167    0.000     +0.045    0         0      775,146     52.09
v1_1_signoff               sign-off     +0.112    0.000     +0.045    0         0      775,146     52.09
v1_1_release               release      +0.112    0.000     +0.045    0         0      775,146     52.09
power_tree                 tree stage   see rec.  see rec.  see rec.  n/a       n/a    n/a         n/a
v1_2                       ECO, GDS     +0.153    0.000     +0.050    0         0      707,081     50.00
v1_2_signoff               sign-off     -0.766    see rec.  +0.050    0         0      707,081     50.00
v1_3                       ECO, GDS     +0.087    0.000     +0.051    0         0      707,181     50.00
v1_3_partial               sign-off     +0.087    0.000     +0.051    0         n/a    707,181     50.00
macro_antennas             ECO round    +0.132    n/a       +0.051    0         n/a    see rec.    n/a
v1_4                       ECO, GDS     +0.096    0.000     +0.048    0         0      707,150     50.00
v1_4_signoff               sign-off     +0.096    0.000     +0.048    0         0      707,150     50.00
v1_4_release               release      +0.096    0.000     +0.048    0         0      707,150     50.00
v1_5                       ECO stopped  +0.124    0.000     +0.025    0         n/a    see rec.    51.86
v1_6_first                 sign-off     see rec.  see rec.  see rec.  0         n/a    711,363     51.78
v1_6                       ECO, GDS     +0.116    0.000     +0.049    0         0      711,377     51.78
v1_6_signoff               sign-off     +0.110    0.000     +0.014    0         0      711,377     51.78
v1_6_release               release      +0.110    0.000     +0.014    0         0      711,377     51.78
v1_7_first                 placement    see rec.  see rec.  see rec.  n/a       n/a    see rec.    n/a
v1_7_second                global rte   -0.357    -0.765    +0.005    0         n/a    see rec.    n/a
v1_7                       ECO, GDS     +0.002    0.000     +0.046    0         0      717,394     51.90
v1_7_signoff               sign-off     +0.002    0.000     +0.046    0         0      717,394     51.90
v1_7_release               release      +0.002    0.000     +0.046    0         0      717,394     51.90
v1_8_first                 ECO stopped  see rec.  see rec.  see rec.  0         n/a    see rec.    n/a
v1_8_second                sign-off     see rec.  see rec.  see rec.  0         n/a    see rec.    n/a
v1_8_third                 sign-off     see rec.  see rec.  +0.045    0         n/a    see rec.    n/a
v1_8                       ECO, GDS     +0.134    0.000     +0.045    0         0      718,537     51.94
v1_8_signoff               sign-off     +0.163    0.000     +0.045    0         0      718,537     51.94
v1_8_release               cut off      n/a       n/a       n/a       0         n/a    718,537     51.94
v1_9                       ECO, GDS     +0.161    0.000     +0.039    0         0      718,140     51.92
v1_9_signoff               sign-off     +0.205    0.000     +0.039    0         0      718,140     51.92
v1_9_release               release      +0.205    0.000     +0.039    0         0      718,140     51.92
=========================  ===========  ========  ========  ========  ========  =====  ==========  ======

From closure_eco on, the flow's slow corner reads the extraction with
sign-off's 1.12 times the capacitance, so its figures are comparable with
sign-off's. The closure_signoff row is the sign-off command's: its WNS is
the worst over every mode (shift recovery; func and bist met), and its DRC
count is the kit's deck. eco3_timing is a partial sign-off run (slack,
clocks, electrical, equiv) of a copy with the shift-mode ECO round.
closure_clean_signoff is the whole sign-off run of closure_clean, which
passed: its WNS is shift's ``spi_miso`` output at slow (func and bist
+0.168 ns). capture_anchor_signoff, the sign-off command on capture_anchor's
build, failed on nine capacitance misses and the record; its WNS is func's
at slow (shift +0.661 ns). release_trial was stopped before its GDS, once
its ECO had left a fanout miss; its row is the ECO's second round, and its
final checks failed on one macro lead. v1_0_signoff is the whole sign-off
run of v1_0, which failed only on three nets' slew and capacitance; its WNS
is shift's ``spi_miso`` output at slow (func and bist +0.167 ns).
channel_block kept logic out of the channels between facing macros during
global placement; its row is the ECO's last round, which ended on one
fanout miss, and it was not adopted. v1_1 is the flow of release 1.1,
built twice with the same result; v1_1_signoff is its whole sign-off run,
which passed (its WNS is shift's ``spi_miso`` output at slow, func and
bist +0.167 ns, and its hold is func's at fast), and v1_1_release is the
release run on the same build. power_tree rebuilt only the tree stage of
run v1_1's placement with other buffer sizes. v1_2 is the flow of release
1.2 with its clock gates and sized tree; v1_2_signoff is its whole
sign-off run, whose WNS is shift's recovery from ``scan_en``. v1_3 reran
v1_2's ECO stage with the fix of its two failures, and v1_3_partial is the
sign-off command's slack, electrical, clocks and power checks on it, all
passed (its WNS is func's; shift +0.470 ns). macro_antennas is one ECO
round with the macro-input diodes on v1_3's final database, outside the
flow. v1_4 is the build of release 1.2 with those diodes, v1_4_signoff its
whole sign-off run, which passed (its WNS is func's, shift +0.606 ns), and
v1_4_release the release run on the same build. v1_5 is the first build
with the core sized from the cell area inside the frozen die. Its row is
the second ECO round's (func), since the fourth stopped on RSZ-0074, and
its utilization is the floorplan check's expected routed figure. v1_6 is
the build of release 1.3: its row is the fourth ECO round's extraction
with the final database's cells, and the finish stage's clock-leaf split
came after it. v1_6_first is the first sign-off run on that build before
the split, stopped during DRC after its clocks check had failed on two
clock pins at 153.55 ps. v1_6_signoff is the whole sign-off run after the
split, which passed (its WNS is func's, shift +0.307 ns, and its hold is
fast's), and v1_6_release the release run on the same build. v1_7 is the
build of release 1.4: v1_7_first stopped in placement's repair on
RSZ-3006, v1_7_second was stopped during detailed routing after its
output-port misses at global route (the row), and v1_7's row is the
fourth ECO round's extraction with the final database's cells. The
finish stage split no leaf. v1_7_signoff is its whole sign-off run,
which passed (its WNS is func's, shift +0.855 ns, and its hold is
fast's), and v1_7_release the release run on the same build.
v1_8 is release 1.5's first build, with the core ring's halves 5 um
apart: v1_8_first stopped in the fourth ECO round on RSZ-0074 in timing
repair, v1_8_second is a partial sign-off run (electrical only) on the
second start's final database, which failed on u_q0's ``A_MEN`` slew,
and v1_8_third one on the third start's before the finish stage's
upsizing, which failed on u_q3's ``rdata[10]`` load. v1_8's row is the
fourth ECO round's extraction with the final database's cells; the finish
stage then split one clock leaf and upsized that register.
v1_8_signoff is its whole sign-off run, with the kit's extra rules (its
WNS is func's, shift +0.406 ns, and its hold is fast's), and
v1_8_release the release run on the same build, which the machine's
shutdown cut off before its DRC, LVS and record checks ended.
v1_9 is release 1.5's build: the whole flow again from an empty
``build/`` at ``222f917``, with v1_8's flow changes. Its stages up to
detailed routing equal v1_8's; its row is the fourth ECO round's
extraction, and the finish stage split one clock leaf and upsized no
driver. v1_9_signoff is its whole sign-off run with the extra rules (WNS
func's, shift +0.288 ns; hold fast's), and v1_9_release the release run
on the same build.

Hold is not repaired before the clock tree, so the placed hold figures only
show what the tree and hold repair will have to fix. The trial_route figures
are the flow's own, on estimates for the nets the ECO rerouted, and DRC there
is the router's count. The trial_signoff row is the sign-off command's: its
WNS is the worst in func at the slow corner (shift reaches -20.75 ns), its
DRC count is the kit's deck (fill spacing and density).

Records
-------

* `Cell count at the first full synthesis <cell_count.rst>`_: the first full
  synthesis and the lane count.
* `Trial placement <trial_place.rst>`_ (trial_place_1 to trial_place_3): the
  first full-size placement, the queue-level path, the scheduler's
  subtracts, and the core resized after the clock tree.
* `Trial route and the first whole sign-off run <trial_signoff.rst>`_
  (trial_route and trial_signoff): the routed, filled chip with its seal ring
  through every check.
* `Route with the closure fixes <final_route.rst>`_ (final_route): the
  fixes through detailed routing, and the ECO's legalisation beside the
  decap cells.
* `Adder trees at synthesis <synth_adders.rst>`_: Kogge-Stone adders for
  the scheduler's budget step.
* `Closure run with the ECO on extracted corners <closure_eco.rst>`_
  (closure_eco): the flow with sign-off's extraction corners, the ECO's
  locked legalisation, and the GDS.
* `Whole sign-off run of the closure run <closure_signoff.rst>`_
  (closure_signoff, eco3_timing): the verdict in every mode and corner, and
  the shift-mode ECO round tried on a copy.
* `Closure by class on a clean rebuild <closure_clean.rst>`_
  (closure_clean): wire RC fitted to the extraction, leaf buffers for
  registers on tree branch nets, decap clear of the ECO's sites, and the
  whole sign-off run of the result (closure_clean_signoff).
* `Capture registers at the SRAM pins <capture_anchor.rst>`_
  (capture_anchor, capture_anchor_signoff): the capture registers anchored
  at their macros' data pins, decap out of the channels between facing
  macros, and what the run showed about the ECO's legaliser, the
  capacitance limits, the macro leads and a far clock branch.
* `Release trial <release_trial.rst>`_ (release_trial): the tree and ECO
  fixes of capture_anchor, the macro leads' drift to the final extraction,
  and fanout misses from timing repair and antenna diodes.
* `Release 1.0 <v1_0.rst>`_ (v1_0, v1_0_signoff): the flow of the release,
  built twice with the same result, its sign-off run, the three nets over
  the electrical limits, and the release run.
* `Channels kept free of logic <channel_block.rst>`_ (channel_block): the
  cause of the detoured nets and of the ECO's first round ending worse
  than it began, and why the channel blockages were taken out again.
* `Release 1.1 <v1_1.rst>`_ (v1_1, v1_1_signoff, v1_1_release): the ECO
  step that buffers a driver with no stronger variant, the electrical
  class's three attempts, the two builds, the sign-off run and the
  release run.
* `Power of release 1.1 <power_v1_1.rst>`_: where the 76.21 mW of run v1_1
  goes, by clock, unit, cell level and register group, and how often each
  register group loads in the workload.
* `Clock tree sizes at the tree stage <power_tree.rst>`_ (power_tree): the
  tree builder's buffer sizes and spacing, tried on run v1_1's placement
  and judged by the tree stage's power report.
* `Release 1.2 <v1_2.rst>`_ (v1_2, v1_2_signoff): the sized tree and the
  clock gates through every stage, the macro leads from the tree stage to
  the extraction, the power before and after, and the sign-off run.
* `ECO fix of run v1_2 <v1_3.rst>`_ (v1_3, v1_3_partial): the fanout split
  and the reset repeaters in the ECO rounds, and the four sign-off checks
  on the result.
* `Antennas at the SRAM inputs <macro_antennas.rst>`_ (macro_antennas):
  the kit's antenna deck with diodes counted by layer on v1_3's layout,
  the macros' own metal that the router's check leaves out, and the ECO's
  diodes at the macro inputs.
* `Release 1.2 with diodes at the macro inputs <v1_4.rst>`_ (v1_4,
  v1_4_signoff, v1_4_release): the build, its ECO rounds, the sign-off run
  and the release run.
* `Core sized from the cell area in the frozen die <v1_5.rst>`_ (v1_5):
  the core width derived from the synthesized area again, centred in the
  die, the stages to the ECO, the macro leads' fall and the fourth ECO
  round's stop.
* `Release 1.3 build with the repaired RTL <v1_6.rst>`_ (v1_6,
  v1_6_first, v1_6_signoff, v1_6_release): the first tree stage's miss
  through the new pop path, the queue macros' lead aim, RSZ-0074 in the
  fourth ECO round, the clock leaf split at the finish stage, the
  sign-off run and the release run.
* `Release 1.4 build with the ready flags held clear <v1_7.rst>`_ (v1_7,
  v1_7_first, v1_7_second, v1_7_signoff, v1_7_release): the output stage's
  RSZ-3006 and its port misses at global route, the ECO rounds at +0.002
  ns, and the sign-off and release runs.
* `Core ring at the wide-line space: release 1.5's first build <v1_8.rst>`_
  (v1_8, v1_8_first, v1_8_second, v1_8_third, v1_8_signoff,
  v1_8_release): the ring's 5 um space, RSZ-0074 in timing repair, the
  macro input's slew and the capture register's load, the finish stage's
  upsizing, the sign-off run and the release run that was cut off.
* `Release 1.5 build: the whole flow from an empty build/ <v1_9.rst>`_
  (v1_9, v1_9_signoff, v1_9_release): the rebuild at ``222f917``, its ECO
  rounds, the antenna deck with diodes by layer, and the sign-off and
  release runs.
* `Outline at RTL freeze <freeze.rst>`_: routed cell and macro area, core and
  die.
