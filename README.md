# Yeppoon-T2G

Yeppoon-T2G is a four-pipe DVB-T2 gateway scheduler chip on IHP SG13G2 with a
115 MHz core clock. Four serial transport streams come in, each pipe's packets
are adapted and queued, a packer builds short-FEC baseband frames, and a
scheduler decides for every interleaving frame how many FEC blocks each pipe
gets. An output formatter sends the signaling, the frame map and the BB frames
to a separate T2 modulator over a byte bus with a forwarded 57.5 MHz clock. The
chip has about 35,000 logic cells with scan and eight SRAM macros inside a
60-pad ring, and it is implemented flat as one level, `yeppoon_chip`.

<img src="runs/v1_9.png" width="360" alt="routed yeppoon_chip with seal ring and fill, run v1_9">

**Release 1.5 is signed off.** It moves the core ring's `VDD` and `VSS`
halves 5 um apart, the kit's space beside TopMetal2 lines wider than 5 um
(rule TM2.bR), which the rings of earlier releases broke, and the whole sign-off run
now checks the kit's extra rules, that one among them. Its build, run
`v1_9`, ran the whole flow from an empty `build/` and passed the whole
sign-off run with those rules (SIGNOFF PASS, 29 checks passed) and the
release run at 42.76 mW on the bench's workload against the goal of at
most 55.0 mW, at 51.92% utilization; see Release 1.5 below and
[runs/v1_9.rst](runs/v1_9.rst).

**Release 1.4 is signed off** at 42.70 mW and 51.90% utilization, with
one more repair of the RTL at the chip's ports ([runs/v1_7.rst](runs/v1_7.rst)).
Its core ring breaks the kit's recommended rule TM2.bR, as do those of
releases 1.0 to 1.3 (Release 1.5 below).

**Release 1.3 is signed off** at 42.53 mW and 51.78% utilization, with
the repairs of three faults of the RTL at the chip's ports
([runs/v1_6.rst](runs/v1_6.rst)).

**Release 1.2 is signed off** at 42.38 mW, with a clock tree sized for its
loads and 44 clock gates, but at 50.00% utilization, a miss listed at that
release ([runs/v1_4.rst](runs/v1_4.rst)).

**Release 1.1 is signed off.** The routed and filled chip with its seal
ring from run `v1_1` (RTL of commit `3f09b41`, flow of commit `6d28a8a`)
passed the whole sign-off run, SIGNOFF PASS with 29 checks passed, from a
clean checkout with an empty `build/`, and its release run passed too
(SIGNOFF PASS, 30 checks passed, the lock and the record among them). Its
record is [runs/v1_1.rst](runs/v1_1.rst).

Release 1.0 (run `v1_0`) was not signed off: its `electrical` check failed
on three nets whose routes detour round the `u_q3` macro and whose drivers
have no stronger variant. Run `v1_1` adds one step to each ECO round, which
buffers such a driver; see Release 1.0 below and
[runs/v1_0.rst](runs/v1_0.rst).

## Targets and results

Figures of release 1.5 come from run `v1_9`; those of release 1.4 are in
[runs/v1_7.rst](runs/v1_7.rst), release 1.3's in
[runs/v1_6.rst](runs/v1_6.rst), release 1.2's in
[runs/v1_4.rst](runs/v1_4.rst) and release 1.1's in
[runs/v1_1.rst](runs/v1_1.rst).

| target | specification | measured in run v1_9 | from |
|---|---|---|---|
| power on the workload | at most 55.0 mW, typical corner (release 1.2's goal) | 42.76 mW (run v1_7: 42.70): clock 9.57, registers 9.63, pads 22.01, logic 0.86, macros 0.69 | sign-off |
| core clock, setup | 8.696 ns, slow corner, every mode | met: +0.205 ns in func and bist, +0.288 ns in shift (run v1_7: +0.002, +0.855) | sign-off |
| hold | every mode, slow and fast corners | met, +0.039 ns (at fast, `u_q1.u_port.rdata[33]` to `u_q1.u_port.macro_bist_addr[3]`; run v1_7: +0.046) | sign-off |
| clock-pin slew | at most 150 ps at typical | 118.8 ps at `u_sched.alloc_number[0]` (run v1_7: 136.7); the finish stage split one leaf | sign-off |
| slew, capacitance, fanout | the kit's limits | met on every pin, in every mode | sign-off |
| antennas | the kit's rules | met by the router's count; every SRAM input within 90% of the limit with the macro's own wiring added | sign-off, make final-checks |
| size | about 31,000 cells with scan | 5,983 scan flops and 53 clock gates; 41,189 cells at synthesis, 31,864 without buffers and ties | synthesis |
| allocation | at most 1,024 cycles (four lanes) | 695 in the workload, 823 worst case by analysis | bench workload, specification |
| packer | one 32-bit word per cycle | 1.0 | bench workload |
| frame tick to first signaling byte | at most 9 cycles (8 in simulation) | 6 | bench workload |
| memory BIST | at most 6,000 cycles | 5,132 | bench bist |
| SRAM read path | every read lands directly in its capture register | met: 432 of 432 bits | make final-checks |
| scan chains | 4, balanced within 5% | 1,496 / 1,496 / 1,496 / 1,495, shift simulation passes on the final netlist | make final-checks |
| utilization | 52% routed, within one point | met: 51.92% (cells 718,140 um2; run v1_7 51.90%) | make final-checks |
| outline | die 2,824.80 x 2,275.56 um, frozen | 6,428,002 um2 | sign-off |
| static IR drop | at most 3% per rail | 0.70% (8.34 mV) on VDD, 0.57% on VSS, at 42.76 mW | sign-off |
| keep-out | 250 x 250 um, no cells or routing | nothing inside on the database or the GDS | make final-checks |
| DRC, LVS | clean | clean: the kit's deck with its extra rules (TM2.bR among them) and density, 863 rules; LVS 27 of 27 | sign-off |

The runs are recorded in [runs/](runs/README.rst).

## Tools

The project needs the machine's sign-off command `signoff`, which judges the
design (testbench, equivalence, crossings, timing in every mode and corner,
layout, DRC and LVS); only its SIGNOFF PASS counts as signed off. The flow uses
Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog and KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, and the kit's
platform files under `$FLOW_HOME/platforms/ihp-sg13g2`. The chip is one flat
level, so flat timing is sign-off's own timing.

## Use

The test command, which CI runs, is

    make ci

It runs the flow through placement with the floorplan and scan checks, the
sign-off command on the lock, the design, the testbench, coverage, mutants
and the outline's goal on the placed database, the sign-off command's early
check of the constraints, the four-state reset check, the scan shift
simulation with its shift protocol, the SRAM read-path check on the placed
netlist and the testbench's SPI select assertion, each check also on a bad
input that it must fail. The RTL checks
run beside the flow, and the sign-off run and the checks on the placed
design then run side by side. Every part has a fixed thread count, 15 cores
in all, and the flow keeps its own 8, so the placed database is the one
that `make place` builds. Each lane writes its log to `build/ci/`, which is
printed when the lane ends, and `make ci` fails when either lane fails.
A fresh clone at commit `ffab373` with an empty HOME passed `.ci/run` in
8.4 minutes on an otherwise idle machine, one at `1fb53d9` in 10.6
minutes beside a sign-off run, and one at `a2c5cab`, whose flow and checks
are those of release 1.1, in 9.8 minutes beside a sign-off run. With
release 1.2's RTL and flow, a fresh clone at `659b246` passed in 6.3
minutes beside a flow run, one at `84d51e2` in 6.1 minutes, one at
`b04ea32` (release 1.2's flow) in 7.1 minutes and one at `57e6298`, with
the core sized from the cell area, in 7.9 minutes, both beside a flow
run. The power
goal of release 1.2 stands in `signoff/power_goal.toml`; the sign-off run
on the placed database in `make ci` cannot measure power and names
`signoff/placed_goals.toml` in its place.

`make gds` runs the flow to the filled GDS, and every stage reruns when the
content of its inputs changes. `make signoff` runs the project's checks on
the final chip (`make final-checks`: keep-out on the database and the GDS,
utilization, clock insertion delay and macro lead, the SRAM inputs'
antenna ratios with the macros' own wiring, the scan shift and the SRAM
read path on the final netlist, each also on a bad input but the antenna
ratios, which were seen to fail on run v1_3's database), builds the
hand-off views and then runs the whole sign-off run, 44 minutes on 8
threads on an otherwise idle machine (the rebuild of run `v1_1`), and 57
to 58 minutes with the kit's extra rules (runs v1_8 and v1_9); `make
signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change
that moves its figures. From an empty `build/` the flow took 72 minutes to
the GDS on 8 threads on an otherwise idle machine, and 108 minutes beside
other runs (both builds of run `v1_1`); `make final-checks` from an
empty `build/`, the four ECO rounds and the final checks included, took
2 hours 20 minutes on 8 threads in run v1_9.

`make power-report` breaks the power of the last whole sign-off run down
by clock, unit, cell level and register group (`scripts/power/`), and
`make gate-shares` measures the clock gates' enable shares on the RTL
workload into `flow/gate_shares.tcl`, which the tree stage's power report
reads; rerun it after an RTL change.

## Hand-off views

`make views` writes them into `build/views/`, and `make signoff` builds
them too. None is committed.

| view | file in `build/views/` | made by |
|---|---|---|
| filled GDS with seal ring | `yeppoon_chip.gds` | `make gds` |
| LEF abstract | `yeppoon_chip.lef` | `flow/views.tcl` |
| Liberty timing models of `func` | `yeppoon_chip_slow.lib`, `_typ.lib`, `_fast.lib` | `flow/views.tcl`, one session a corner |
| netlist, without and with supply pins | `yeppoon_chip.v`, `yeppoon_chip_pg.v` | `flow/views.tcl` |
| extraction at each corner | `yeppoon_chip_slow.spef`, `_typ.spef`, `_fast.spef` | the finish stage |
| SDC of each mode | `sdc/yeppoon_func.sdc`, `_shift.sdc`, `_bist.sdc` and the files they source | `constraints/` |
| pad list | `pad_list.rst` (also in the documentation) | `make pad-list` |
| scan chains | `scan_chains.txt` | `make scan-chain-view` |

The timing models are written from the sign-off SDC of `func`, which sets
driving cells on the inputs, so their input arcs include those drivers.

## Releases

Fresh clones do not carry tags, so each release is named by its commit.

| release | commit | run | sign-off |
|---|---|---|---|
| 1.5 | `bec7092` | `v1_9` (earlier build `v1_8`) | SIGNOFF PASS with the extra rules, release run passed |
| 1.4 | `7e90a91` | `v1_7` | SIGNOFF PASS, release run passed |
| 1.3 | `3ada56f` | `v1_6` (earlier build `v1_5`) | SIGNOFF PASS, release run passed |
| 1.2 | `73355be` | `v1_4` (earlier builds `v1_2`, `v1_3`) | SIGNOFF PASS, release run passed |
| 1.1 | `532998d` | `v1_1` | SIGNOFF PASS, release run passed |
| 1.0 | `8eab26f` | `v1_0` | SIGNOFF FAIL (`electrical`, three nets) |

Each stays buildable from its commit with `make signoff`.

## What sign-off estimated or left out

Sign-off's notes, the same in the runs of releases 1.1 and 1.2, say what
its checks rest on besides full proofs and extractions:

- The `rtl` check (RTL against the synthesised netlist) proves every
  compare point but one, `u_core.u_packer.crc[3]`, which rests on 20,000
  random cycles.
- Power leaves out glitch power, since the workload runs without cell
  delays.
- The maximum and minimum RC corners are the nominal extraction with its
  capacitance scaled by 1.12 and 0.88.
- The crossings of scheme `other` are listed with their reasons but not
  verified by the crossings check. The table below names what stands in
  for each.
- Static IR drop leaves out the pads' own current.
- A release run of a design of over 10,000 cells leaves out the kit's
  extra rules, TopMetal2's wide-line space TM2.bR among them; the whole
  sign-off run runs them since release 1.5. The DRC check does not count
  the Pad.fR markers where the kit's bond pad meets its I/O cell (788 in
  run v1_9).
- The `antenna` check is the router's `check_antennas`, which leaves out
  the wiring inside the SRAMs that their LEF gives for each input
  (`ANTENNAMAXAREACAR`, up to 70 of the limit of 200 on the address pins).
  The final checks stand in for those pins: they add that figure to the
  router's count and fail on any SRAM input over 90% of the limit
  ([runs/macro_antennas.rst](runs/macro_antennas.rst)).

| `other` crossing | what stands in for it |
|---|---|
| `u_spi.read_hold` to `u_spi.tx_shift` | Timing: the read data is stable for about 30 core cycles before the SPI side loads it (clocking section, Crossings). Bench: `test=spi` reads every register and checks every bit, and the workload's reads do the same. |
| `rst_n` in `shift` and `bist` | Timing: sign-off times the release as recovery and removal in both modes (`scan_en` recovery in `shift`). Bench: `test=bist` releases the reset at 0.4, 2.2, 5.1 and 7.9 ns after a `clk_core` edge. |
| `u_queue*.hold_reg` to the stream reset synchronisers | Bench: `test=resets` sets and clears a pipe's soft reset in mid-traffic and checks that pipe and the others. The release passes through the stream domain's own synchroniser, as for `rst_n`. |
| `u_clocks.u_core_rst_sync.stage2_reg` to the SPI front end's clear | Timing: sign-off times the clear's release as recovery against `spi_sck`. Bench: `test=spi` runs transfers after reset, and `make check-spi-select-bad` shows the select assertion failing on a bad host. |

## Release 1.2

Release 1.2 is tagged `v1.2` at commit `73355be`. It brings the chip from
76.21 to 42.38 mW on the bench's workload, against its goal of at most
55.0 mW, and it is **signed off**.
It changes four things against release 1.1:

- The clock tree is sized for its loads: `sg13g2_buf_8` at the root and on
  the trunk every 200 um and `sg13g2_buf_4` leaves, in place of
  `sg13g2_buf_16` at every level. The tree stage reports the tree's power
  with the gates' workload shares (`reports/4_cts_clock_power.txt`); the
  attempts that led there are in [runs/power_tree.rst](runs/power_tree.rst).
- 44 clock gates stop the clock of 2,904 flip-flops that load rarely, as
  the clocking section's Clock gating part plans them, reviewed as CG-1 to
  CG-11 in the design review.
- The core width is fixed at its frozen 2,104.80 um, since the synthesised
  area that sized it has changed.
- Each ECO round splits a driver over the fanout limit, swaps the smallest
  buffers on the reset trees for `sg13g2_buf_4`, and puts a diode beside
  each SRAM input whose antenna ratio, with the macro's own wiring, passes
  80% of the limit.

Run v1_4 is the release's build: a fresh clone of `921cc17` built to the
routed database, then brought to `e19a3e6`, whose changes lie only in the
ECO stage and the final checks, so that `make signoff
SIGNOFF_ARGS=--record` reran the ECO rounds and every stage after them. It
passed the final checks (utilization listed) and the whole sign-off run,
SIGNOFF PASS with 29 checks passed: setup +0.096 ns in `func` and `bist`
and +0.606 ns in `shift`, hold +0.048 ns, no electrical miss, clock-pin
slew 139.5 ps, 42.38 mW, IR drop 0.64%, DRC and LVS clean. Its figures are
in `runs/signoff.csv`. On that build, at commit `1ab92cb` (which adds
only that file), `signoff run signoff/yeppoon_chip.toml --release -j 8
--out build/signoff/release` took 26 minutes and ended in SIGNOFF PASS: 30
checks passed, none failed, the record check passed on all 20 figures, and
the report lists no check as not run. The release commit differs from
`1ab92cb` only in this README and the run records.

Utilization is **not met**: the outline was frozen for 52% with release
1.1's cells, and the sized tree and the gates take out about 68,000 um2
of them, so the chip sits at 50.00%. The release keeps the core of the
frozen outline, and its floorplan and final checks list the miss in
`scripts/listed_misses.txt`, so they pass with it printed as a note.

The earlier builds of the release are recorded too. Run v1_2 (flow of
`8e9920f`) failed its whole sign-off run on one placement buffer over the
fanout limit and a recovery miss of -0.766 ns in `shift`, and run v1_3
reran its ECO stage with the fix of both and passed the slack, electrical,
clocks and power checks ([runs/v1_2.rst](runs/v1_2.rst),
[runs/v1_3.rst](runs/v1_3.rst)). A probe of run v1_3's layout with the
kit's antenna deck, a diode or driver counted only from the layer that
joins it, then found three SRAM address inputs at 213 to 261 against 200,
which the router's check and sign-off had passed; the diodes of run v1_4
come from it ([runs/macro_antennas.rst](runs/macro_antennas.rst)).

## Release 1.5

Release 1.5 is tagged `v1.5` at commit `bec7092`, and it is **signed
off**. It changes the layout and the flow against release 1.4; the RTL is
release 1.4's.

- The core ring. Its `VDD` and `VSS` halves, 10 um wide, stand 5 um
  apart in place of 2 um. The kit's recommended rule TM2.bR asks for 5 um
  beside a TopMetal2 line wider than 5 um over a parallel run of more
  than 50 um, and the rings of releases 1.0 to 1.4 broke it on the south
  and north sides, where the ring is on TopMetal2. The ring is now 29.5 um deep of
  the 40 um that the floorplan leaves it.
- Sign-off. The configuration turns on the kit's extra rules
  (`[decks] extra_rules`), TM2.bR among them, so that every whole
  sign-off run checks them. A release run leaves them out on a design of
  this size, as the sign-off command does.
- The ECO rounds. Timing repair that stops on RSZ-0074 runs again on
  placement estimates, as `repair_design` already did, and a macro input
  over its slew limit gets a buffer beside its driver.
- The finish stage. A driver over its capacitance limit on the last ECO
  round's slow extraction takes the next drive strength and is placed and
  routed again with the clock leaves' buffers.

Run v1_8 was the release's first build ([runs/v1_8.rst](runs/v1_8.rst)).
It started from an empty `build/` at `581e6ea` and was started three
times: the fourth ECO round stopped on RSZ-0074 in timing repair, and two
partial sign-off runs (`--only electrical`) then failed on a macro
input's slew (u_q0's `A_MEN`, 0.6175 ns against 0.5952) and a capture
register's load (u_q3's `rdata[10]`, 311.5 fF against 300), one each
after the second and third starts. Each flow change above came from one
of these. Its whole sign-off run passed (setup +0.163 ns, hold +0.045
ns); its release run was cut off by the machine's shutdown before its
DRC, LVS and record checks ended, and the build was lost.

Run v1_9 is the release's build ([runs/v1_9.rst](runs/v1_9.rst)). It ran
the whole flow in one start from an empty `build/` at `222f917`, whose
flow files are the release's, on 8 threads: `make final-checks` took 2
hours 20 minutes. Synthesis to detailed routing gave run v1_8's figures
to the last digit; the ECO rounds did not, since their first round's
extraction came out as in run v1_8's first start and not as in its later
ones. `signoff run signoff/yeppoon_chip.toml -j 8 --out
build/signoff/full --record` on its final database took 58 minutes and
ended in SIGNOFF PASS with 29 checks passed: setup +0.205 ns in func and
bist and +0.288 ns in shift, hold +0.039 ns, no electrical miss,
clock-pin slew 118.8 ps, 42.76 mW, IR drop 0.70%, DRC clean on 863 rules
with density, TM2.bR among them, and LVS 27 of 27. The DRC check notes
788 Pad.fR markers where the kit's bond pads meet its I/O cells, which it
does not count. Its figures are in `runs/signoff.csv` (commit `699b64b`,
which adds only that file and the pad list). The release run on the same build at `699b64b`, `signoff run
signoff/yeppoon_chip.toml --release -j 8 --out build/signoff/release`,
took 31 minutes and ended in SIGNOFF PASS with 30 checks passed, the
record check on all 20 figures among them, and no check not run; its DRC
left the extra rules out, as the sign-off command does on a release of
this size.

## Release 1.4

Release 1.4 is tagged `v1.4` at commit `7e90a91`, and it is **signed
off**. Its core ring breaks the kit's recommended rule TM2.bR, which its
sign-off runs did not check (Release 1.5 above). It changes two things
against release 1.3:

- The RTL. The formatter holds both banks' ready flags clear while
  `SCHED_EN` is clear. Release 1.3 cleared a bank's flag only at a tick's
  select or one cycle after the scheduler's start, so a tick selected in
  the cycle in which `SCHED_EN` rose, or in the next one, sent the bank
  of an allocation that had finished before `SCHED_EN` fell. Every
  allocation now starts with both flags clear, so the start's own clearing
  of the flag and the scheduler's `busy` output that fed it are gone. A
  bench phase at the end of `test=sched` puts a tick at eight positions
  around the `CTRL` write that sets `SCHED_EN` again, from 3 cycles before
  its 56th `spi_sck` edge to 8 cycles after it. It failed on release 1.3's
  RTL at 2 cycles after (commit `52d1e3d`, whose message quotes the
  failure) and passes now. The workload run is unchanged.
- The flow's output stage. The core loads of a pad's input net get a
  buffer of their own beside the net's driver, since placement's repair
  otherwise stopped on the dont-touch pad driver of `out_clk`
  (RSZ-3006). The relocation beside the output pads follows each pad's
  pin mux back to its register through gates and inverters, so the
  mux's first gate no longer drives 500 um of wire to the pad.

The core is sized from the new synthesis as before: 2,040.48 x 1,549.80
um at (392.16, 362.88), with the keep-out at x = 2,182.64 to 2,432.64 um
in die coordinates, and the pad list follows.

Run v1_7 is the release's build. Synthesis and the floorplan ran from an
empty `build/` on a clone of `6b52e42`. The flow stopped twice, in
placement on RSZ-3006 and, by hand during detailed routing, after setup
misses of up to 0.357 ns on four output ports at global route, and each
flow change above came from one of them. The files that synthesis and the floorplan read
did not change after that, so the third start, `make final-checks` at
`62385ce`, kept them and ran from placement to the final checks in one
go; `make views` followed at `e99f6ea`, which names run v1_7 in the
views. A rebuild from an empty `build/` at the release commit was not
run.
The record is [runs/v1_7.rst](runs/v1_7.rst). `signoff run
signoff/yeppoon_chip.toml -j 8 --out build/signoff/full --record` ended
in SIGNOFF PASS with 29 checks passed: setup +0.002 ns in func and
bist and +0.855 ns in shift, hold +0.046 ns, no electrical miss,
clock-pin slew 136.7 ps, 42.70 mW, IR drop 0.65%, DRC and LVS
clean. Its figures are in `runs/signoff.csv`. On that build, at commit `d6e0153`
(which adds only that file), `signoff run signoff/yeppoon_chip.toml
--release -j 8 --out build/signoff/release` took 21 minutes and ended in
SIGNOFF PASS: 30 checks passed, none failed, the record check passed on
all 20 figures, and the report lists no check as not run. The release
commit differs from `d6e0153` only in this README, the layout picture and
the run records. A fresh clone at `d6e0153` with an empty HOME passed
`.ci/run` in 7.4 minutes on an otherwise idle machine.

The release needs no ECO or metal patch outside the flow: the ECO rounds
and the finish stage are stages of `make`.

## Release 1.3

Release 1.3 is tagged `v1.3` at commit `3ada56f`, and it is **signed
off**. It changes three things against release 1.2:

- The RTL. A tick now drops the packer's frame whose first byte has not
  reached the pins, so the first frame after a new map is that map's
  first entry, and the packer pops a frame's queue bytes only once its
  first byte is out, so the dropped frame's data stays queued. A tick with
  `SCHED_EN` clear always sends the EMPTY block. The scheduler holds
  `DESC_SET`, `IF_CELLS` and `IF_LENGTH` from the start of each
  allocation. Each fault has a bench phase that failed on release 1.2's
  RTL (commit `29aa81c`, whose message quotes the failures) and passes
  now, in the runs `test=signaling` and `test=sched`. The workload run is
  unchanged.
- The floorplan. The core width is derived from the synthesized cell area
  again, with the growth that run v1_4 measured, and the core is centred
  in the frozen die: 2,037.60 x 1,549.80 um at (393.60, 362.88). The
  keep-out moves with the core's north-east corner, to x = 2,181.20 to
  2,431.20 um in die coordinates, and the pad list follows.
- The flow. The queue macros' clock branches aim at a lead of 0.80 ns and
  `sg13g2_buf_16` tops the ECO's lead ladder. An ECO round whose
  `repair_design` stops on RSZ-0074 repairs again on placement estimates.
  The finish stage gives register clock pins over 140 ps at the typical
  corner a buffer of their own and extracts the final database, which the
  final checks and the views read.

Run v1_6 is the release's build. It started from an empty `build/` at
commit `67ba1b1` with the RTL of `545f9cb` and ran to the third ECO
round. The fourth round was rerun by hand with the ECO script of
`a06c4c8` after two stops on RSZ-0074, and the finish stage onwards was
rebuilt at `c2c0926` after a first sign-off run failed on two clock pins
at 153.55 ps. Rounds 1 to 3 ran with an ECO script that differs from the
committed one only in its handling of that error, which they never met,
so `make` from the release commit should build the same database; that
rebuild was not run. The record is [runs/v1_6.rst](runs/v1_6.rst).
`signoff run signoff/yeppoon_chip.toml -j 8 --out build/signoff/full
--record` ended in SIGNOFF PASS with 28 checks passed: setup +0.110 ns in
func and bist and +0.307 ns in shift, hold +0.014 ns (at fast, from
`u_sched.cycle_count[2]` to `alloc_cycles[2]`), no electrical miss,
clock-pin slew 127.1 ps, 42.53 mW, IR drop 0.60%, DRC and LVS clean. Its
figures are in `runs/signoff.csv`. On that build, at commit
`d778ae5` (which adds only that file), `signoff run
signoff/yeppoon_chip.toml --release -j 8 --out build/signoff/release` took
21 minutes and ended in SIGNOFF PASS: 30 checks passed, none failed, the
record check passed on all 20 figures, and the report lists no check as
not run. The release commit differs from `d778ae5` only in this README and
the run records. A fresh clone at `d778ae5` with an empty HOME passed
`.ci/run` in 6.4 minutes beside the release run.

Run v1_5, the first build of the sized core, stopped in its fourth ECO
round ([runs/v1_5.rst](runs/v1_5.rst)).

## Release 1.1

Release 1.1 is tagged `v1.1` at commit `532998d`, and it is **signed off**. A fresh clone at
commit `e4c3720` with an empty `build/` (build B of run `v1_1`; its flow
files are those of `6d28a8a`) ran `make signoff SIGNOFF_ARGS=--record`:
72 minutes to the GDS, the final checks and the views, and the whole
sign-off run, SIGNOFF PASS. On that build `signoff run
signoff/yeppoon_chip.toml --release -j 8 --out build/signoff/release` took
19 minutes and ended in SIGNOFF PASS: 30 checks passed, none failed, the
record check passed on all 20 figures against runs/signoff.csv, and the
report lists no check as not run. The tagged commit differs from
`e4c3720` only in this README, the documents and the run records, so every
file that the flow and the sign-off command read is the same. The release
run and what it did not run are in [runs/v1_1.rst](runs/v1_1.rst).

## Release 1.0

Release 1.0 is tagged `v1.0` at commit `8eab26f`, and it is **not signed off**. A fresh clone
with an empty `build/` (build A of run `v1_0`, cloned at `11b9def`) ran
`make signoff SIGNOFF_ARGS=--record`: 92 minutes to the GDS, then the final
checks and the views. Its checkout was brought to commit `41949c7`, and on
that build `signoff run signoff/yeppoon_chip.toml --release` took 23
minutes and ended in SIGNOFF FAIL: 29 checks passed, and `electrical`
failed on the three nets listed in `signoff/pending`, which a release may
not leave open. The record check passed on all 20 figures. The tagged
commit differs from `41949c7` only in this README and the run records, so
every file that the flow and the sign-off command read is the same. Build
A's final database is byte for byte the one of the recorded sign-off run;
the release run and what it did not run are in
[runs/v1_0.rst](runs/v1_0.rst).

## RTL freeze

The RTL was frozen at commit `3f09b41`, and releases 1.0 and 1.1 were made
from it. Release 1.2 changes it once, for the clock gates, with the
reason from the power breakdown of release 1.1
([runs/power_v1_1.rst](runs/power_v1_1.rst)) and the plan's review in the
design review (CG-1 to CG-11). The outline that gave 52% is recorded in
[runs/freeze.rst](runs/freeze.rst) and is a goal of the sign-off limits,
and the core width is sized from the synthesised area inside that outline.
Release 1.3 changes the RTL again, for three faults that bench phases
showed failing at the chip's ports, and release 1.4 for one more (Release
1.3 and Release 1.4 above). A later RTL change
needs a reason from a report, a review or a failing test.

## Known weaknesses

- The TopMetal2 wide-line rule TM2.bR is checked by the whole sign-off
  run only: a release run leaves the kit's extra rules out on a design of
  over 10,000 cells. The rings of releases 1.0 to 1.4 broke it at 2 um,
  which no run of those releases showed.
- Setup in func and bist is met by +0.205 ns at the slow corner on the
  scheduler's budget step (`g_lane[2].u_lane.budget[4]` to `budget[14]`)
  in run v1_9 (run v1_8: +0.163 ns on the floor step; run v1_7: +0.002
  ns). The ECO's timing repair works to a setup margin of 0.15 ns on its
  own extraction.
- The ECO rounds do not repeat exactly. The first ECO round ran four
  times, in run v1_8's three starts (on one routed database) and in run
  v1_9 (on its own, whose stage figures equal v1_8's to the last digit),
  and its extraction after the round's detailed routing came out at
  setup +0.121 ns twice (v1_8's first start and v1_9) and +0.133 ns twice
  (v1_8's second and third starts). v1_8's first and second starts
  legalised the same cells to the same places. The later rounds and the
  final figures then differ (run v1_9 against run v1_8: setup +0.205
  against +0.163 ns, hold +0.039 against +0.045 ns). The cause was not
  looked for, so a rebuild of a release can end with figures other than
  its record's.
- The gated branches spread the `clk_core` insertion at the slow corner
  from 2.46 to 3.25 ns on run v1_9's final extraction (0.79 ns; run v1_8
  0.79 ns), because each gate hangs on its own tap with the tree stage's
  placement estimate. The registers on port paths stay within 0.08 ns,
  and the clocks check passes.
- A gate's leaf net can span registers that lie far apart, and the tree
  stage does not bound a leaf's span. The finish stage gives register
  clock pins over 140 ps at the typical corner a buffer of their own,
  after the ECO's hold repair and with no hold repair following it. Run
  v1_6 needed one such buffer, which left hold at +0.014 ns; run v1_7
  needed none, and runs v1_8 and v1_9 one each (`u_sched.alloc_cycles[3]`
  and `[5]` at 157 and 153 ps), with hold at +0.045 and +0.039 ns after
  it. The same stage upsizes a driver over its capacitance limit on the
  last round's slow extraction (one capture register in run v1_8, none in
  run v1_9), judged with the typical Liberty's
  limits, which for the kit's cells are the slow corner's, and with no
  timing repair following it.
- The macro leads move between the tree stage and the final extraction,
  in run v1_7 down by up to 0.30 ns on the queue macros, and the ECO's
  ladder chooses each cell on an estimate of the next extraction. The
  final leads of run v1_9 are 0.316 to 0.563 ns against the final checks'
  0.3 to 0.7 ns; `u_hist`'s 0.316 ns is 16 ps inside the window (run v1_8:
  0.308 to 0.567 ns; run v1_7: 0.422 to 0.612 ns).
- The cause of RSZ-0074 in the fourth ECO round is not found. The global
  routes of nets that timing repair rebuilt do not reach all their loads,
  also after they are brought up to date, so that round's second
  `repair_design` runs on placement estimates, in runs v1_6 and v1_7. In
  the first start of run v1_8 the timing repair itself stopped on it,
  also with the net dont_touch and with buffering left out; it now runs
  again on placement estimates, which the later starts and run v1_9 did
  not need.
- The flow's own electrical reports count antenna diodes as fanout, so
  an ECO round can list drivers over the limit of 8 that sign-off, which
  counts diodes as capacitance only, passes: one in run v1_8's last round
  (`fanout4733`, eight loads and one diode), two in run v1_7's and none
  in run v1_9's.
- The ECO's first round reroutes nets whose driver or load it moved, and
  the incremental global router, beside every routed net, takes some of
  them round a macro when the channels between facing macros are full.
  On the final database `scripts/detours.py` counts 27 of 40,760 nets
  longer than twice their pins' half-perimeter plus 200 um in run v1_9
  (run v1_8: 23, run v1_7: 20, run v1_6: 20,
  run v1_1: 42).
  Keeping logic out of those channels at placement removed the detours but
  was not adopted (run `channel_block`, [runs/channel_block.rst](runs/channel_block.rst)).
- The SRAM inputs' antenna ratios rest on the LEF's single figure for the
  wiring inside each pin, which came within 0.4 of the kit's deck on the
  three address inputs that it marked in run v1_3. Standard-cell nets get
  a diode only when the router counts them over 200. The kit's antenna
  deck, with a diode or driver counted only from the layer that joins it,
  finds one gate input on run v1_9's GDS at a cumulative ratio of 200.46
  against 200 (the hold buffer `hold7752`, an `sg13g2_dlygate4sd3_1` at
  x = 699 um, y = 575 um, on `u_core.queue_wdata[16]`), which the
  router's count and sign-off's antenna check pass (run v1_7: one at
  200.56; run v1_6: none; run v1_8 was not checked).
- Two mutants survive, the lost resets of `u_rx1.bit_count_reg` and
  `u_time.pps_event_reg`: no output can differ, for the reasons in
  [runs/closure_clean.rst](runs/closure_clean.rst). The bars allow them
  (28 of 30 caught). No mutant drawn in the new gating logic survived.
- The gates' enables were compared against the ungated RTL once, in a
  lock-step simulation of seven bench runs that found no difference in
  3,089 signals; that comparison is not kept as a check, and the bench runs,
  coverage, mutants, equivalence and gate-level simulation stand for it.
- An RTL bench run from a random start with seed 2 fails the first ID read
  after reset in `test=spi` and `test=sched`. The cause is the simulator's
  two-state start, not the design: the SPI bit counter `u_spi.bit_count`
  starts at 14, and since its asynchronous clear is low from time zero,
  Verilator sees no falling edge and never clears it, where the hardware's
  level-sensitive clear would. The first transfer then decodes address
  0x3CCE instead of 0 (traced in a waveform of `test=spi`, seed 2). No
  sign-off check runs the RTL from random starts; the gate-level runs from
  random starts pass.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, unit interfaces, floorplan, clocking, interface, integration notes, test procedures, pad list, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and the self-checking testbench, own SRAM models with a fault hook |
| `constraints/` | SDC for the modes `func`, `shift` and `bist`, and the flow's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks: floorplan, four-state reset, scan shift, SRAM read path, final keep-out, utilization and clocks, and the view writers |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run records |
