# Yeppoon-T2G

Yeppoon-T2G is a four-pipe DVB-T2 gateway scheduler chip on IHP SG13G2 with a
115 MHz core clock. Four serial transport streams come in, each pipe's packets
are adapted and queued, a packer builds short-FEC baseband frames, and a
scheduler decides for every interleaving frame how many FEC blocks each pipe
gets. An output formatter sends the signaling, the frame map and the BB frames
to a separate T2 modulator over a byte bus with a forwarded 57.5 MHz clock. The
chip has about 35,000 logic cells with scan and eight SRAM macros inside a
60-pad ring, and it is implemented flat as one level, `yeppoon_chip`.

<img src="runs/v1_1.png" width="360" alt="routed yeppoon_chip with seal ring and fill, run v1_1">

**Release 1.1 is signed off.** The routed and filled chip with its seal
ring from run `v1_1` (RTL of commit `3f09b41`, flow of commit `6d28a8a`)
passed the whole sign-off run, SIGNOFF PASS with 29 checks passed, from a
clean checkout with an empty `build/`, and its release run passed too
(SIGNOFF PASS, 30 checks passed, the lock and the record among them). `signoff/pending` is empty. Release 1.1 is tagged `v1.1`;
the record is [runs/v1_1.rst](runs/v1_1.rst).

Release 1.0 (tag `v1.0`, run `v1_0`) was not signed off: its `electrical`
check failed on three nets whose routes detour round the `u_q3` macro and
whose drivers have no stronger variant. Run `v1_1` adds one step to each
ECO round, which buffers such a driver; see Release 1.0 below and
[runs/v1_0.rst](runs/v1_0.rst).

Every requirement that the project's own checks judge is met in run `v1_1`,
the SRAM read path included: all 432 macro output bits reach their capture
registers directly, since placement anchors those registers at the macros'
data pins.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup | 8.696 ns, slow corner, every mode | met: func and bist +0.167 ns, shift +0.112 ns (`spi_miso` output; recovery from `scan_en` +1.124 ns) | run v1_1, sign-off |
| hold | every mode, slow and fast corners | met (+0.045 ns, func at fast) | run v1_1, sign-off |
| clock-pin slew | at most 150 ps at typical | 59.1 ps | run v1_1, sign-off |
| slew, capacitance, fanout | the kit's limits | met: no pin over in any mode or corner (run v1_0 missed on 3 nets) | run v1_1, sign-off |
| size | about 31,000 cells with scan | 35,190 logic cells, 5,993 scan flops (13.5% over, see the specification's Size section) | runs cell_count, synth_adders |
| allocation | at most 1,024 cycles (four lanes) | 695 in the workload, 823 worst case by analysis | bench workload, specification |
| packer | one 32-bit word per cycle | 1.0 | bench workload |
| frame tick to first signaling byte | at most 9 cycles (8 in simulation) | 6 | bench workload |
| memory BIST | at most 6,000 cycles | 5,132 | bench bist |
| SRAM read path | every read lands directly in its capture register | met: 432 of 432 bits | make check-read-path, run v1_1 |
| scan chains | 4, balanced within 5% | 1,499 / 1,498 / 1,498 / 1,498, shift simulation passes on the final netlist | make final-checks, run v1_1 |
| utilization | 52% routed | 52.09% | run v1_1, sign-off |
| outline | die 2,824.80 x 2,275.56 um, frozen | 6,428,002 um2 | run v1_1, sign-off |
| static IR drop | at most 3% per rail | 1.51% (18.1 mV), at 76.21 mW | run v1_1, sign-off |
| keep-out | 250 x 250 um, no cells or routing | nothing inside on the database or the GDS | make final-checks, run v1_1 |
| DRC, LVS | clean | clean (the kit's deck, density included; LVS 27 of 27) | run v1_1, sign-off |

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
are those of release 1.1, in 9.8 minutes beside a sign-off run.

`make gds` runs the flow to the filled GDS, and every stage reruns when the
content of its inputs changes. `make signoff` runs the project's checks on
the final chip (`make final-checks`: keep-out on the database and the GDS,
utilization, clock insertion delay and macro lead, the scan shift and the
SRAM read path on the final netlist, each also on a bad input), builds the
hand-off views and then runs the whole sign-off run, 44 minutes on 8
threads on an otherwise idle machine (the rebuild of run `v1_1`); `make
signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change
that moves its figures. From an empty `build/` the flow took 72 minutes to
the GDS on 8 threads on an otherwise idle machine, and 108 minutes beside
other runs (both builds of run `v1_1`).

## Hand-off views

`make views` writes them into `build/views/`, and `make signoff` builds
them too. None is committed.

| view | file in `build/views/` | made by |
|---|---|---|
| filled GDS with seal ring | `yeppoon_chip.gds` | `make gds` |
| LEF abstract | `yeppoon_chip.lef` | `flow/views.tcl` |
| Liberty timing models of `func` | `yeppoon_chip_slow.lib`, `_typ.lib`, `_fast.lib` | `flow/views.tcl`, one session a corner |
| netlist, without and with supply pins | `yeppoon_chip.v`, `yeppoon_chip_pg.v` | `flow/views.tcl` |
| extraction at each corner | `yeppoon_chip_slow.spef`, `_typ.spef`, `_fast.spef` | the ECO stage |
| SDC of each mode | `sdc/yeppoon_func.sdc`, `_shift.sdc`, `_bist.sdc` and the files they source | `constraints/` |
| pad list | `pad_list.rst` (also in the documentation) | `make pad-list` |
| scan chains | `scan_chains.txt` | `make scan-chain-view` |

The timing models are written from the sign-off SDC of `func`, which sets
driving cells on the inputs, so their input arcs include those drivers.

## Release 1.1

Release 1.1 is tagged `v1.1`, and it is **signed off**. A fresh clone at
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

Release 1.0 is tagged `v1.0`, and it is **not signed off**. A fresh clone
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

The RTL is frozen at commit `3f09b41`, and every run since was made from it.
The outline that gives 52% is recorded in [runs/freeze.rst](runs/freeze.rst)
and is a goal of the sign-off limits. A later RTL change needs a reason from
a report, a review or a failing test.

## Known weaknesses

- The ECO's first round reroutes about 2,500 nets whose driver or load it
  moved, and the incremental global router, beside every routed net, finds
  the channels between facing macros full and takes some of them round a
  macro. In run `v1_1`, 23 nets after detailed routing and 42 on the final
  database are longer than twice their pins' half-perimeter plus 200 um
  (`scripts/detours.py`; run `v1_0`: 23 and 45). The round ends
  worse than it began (setup -1.035 ns) and the later rounds repair it;
  the step added in run `v1_1` buffers the drivers left over their limits.
  Keeping logic out of those channels at placement removed the detours but
  was not adopted (run `channel_block`, [runs/channel_block.rst](runs/channel_block.rst)).
  The detours cost wire and delay; timing is met with them.
- The macro clock leads drift by up to 0.19 ns between the tree stage and
  the final extraction; the ECO trims them back with delay cells at the
  macros' clock pins, which the final checks then judge. The drift's cause
  was not traced.
- Two mutants survive, the lost resets of `u_rx1.bit_count_reg` and
  `u_time.pps_event_reg`: no output can differ, for the reasons in
  [runs/closure_clean.rst](runs/closure_clean.rst). The bars allow them
  (28 of 30 caught).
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
