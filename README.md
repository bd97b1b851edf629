# Yeppoon-T2G

Yeppoon-T2G is a four-pipe DVB-T2 gateway scheduler chip on IHP SG13G2 with a
115 MHz core clock. Four serial transport streams come in, each pipe's packets
are adapted and queued, a packer builds short-FEC baseband frames, and a
scheduler decides for every interleaving frame how many FEC blocks each pipe
gets. An output formatter sends the signaling, the frame map and the BB frames
to a separate T2 modulator over a byte bus with a forwarded 57.5 MHz clock. The
chip has about 35,000 logic cells with scan and eight SRAM macros inside a
60-pad ring, and it is implemented flat as one level, `yeppoon_chip`.

<img src="runs/closure_clean.png" width="360" alt="routed yeppoon_chip with seal ring and fill">

The design passes the sign-off command. The whole sign-off run on the
routed and filled chip with its seal ring from run `closure_clean` (RTL of
commit `3f09b41`, flow of commit `2be4c27`, built from an empty flow
folder) ended in SIGNOFF PASS, with every mode at the slow, typical and
fast corners. Its figures are in `runs/signoff.csv`, which the sign-off
command's record check compares each later run with, and in
[runs/closure_clean.rst](runs/closure_clean.rst). A fresh clone at commit
`2be4c27` rebuilt the same final database with `make gds`, and once it had
pulled the record (commit `6f3380e`), its `make signoff` ended in SIGNOFF
PASS with the record check too.

One requirement is **not met**, which the sign-off command does not judge.
The project's read-path check finds 43 of the 432 SRAM output bits
reaching their capture registers through long-wire repeaters, where the
specification asks that every functional read land directly in its
capture register. The placer left those capture flops 240 to 530 um from
their macro pins. The miss stands in `signoff/pending` (row `read_path`,
the project's own) and needs a new flow run.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup | 8.696 ns, slow corner, every mode | met: func and bist +0.168 ns, shift +0.034 ns (`spi_miso` output; recovery from `scan_en` +0.180 ns) | run closure_clean_signoff |
| hold | every mode, slow and fast corners | met (+0.052 ns) | run closure_clean_signoff |
| clock-pin slew | at most 150 ps at typical | 54.8 ps | run closure_clean_signoff |
| size | about 31,000 cells with scan | 35,190 logic cells, 5,993 scan flops (13.5% over, see the specification's Size section) | runs cell_count, synth_adders |
| allocation | at most 1,024 cycles (four lanes) | 695 in the workload, 823 worst case by analysis | bench workload, specification |
| packer | one 32-bit word per cycle | 1.0 | bench workload |
| frame tick to first signaling byte | at most 9 cycles (8 in simulation) | 6 | bench workload |
| memory BIST | at most 6,000 cycles | 5,132 | bench bist |
| SRAM read path | every read lands directly in its capture register | **missed**: 389 of 432 bits direct, 43 through long-wire repeaters | make check-read-path, run closure_clean |
| scan chains | 4, balanced within 5% | 1,499 / 1,498 / 1,498 / 1,498, shift simulation passes on the final netlist | make final-checks, run closure_clean |
| utilization | 52% routed | 52.03% | run closure_clean_signoff |
| outline | die 2,824.80 x 2,275.56 um, frozen | 6,428,002 um2 | run closure_clean_signoff |
| static IR drop | at most 3% per rail | 1.50% (17.97 mV), at 76.10 mW | run closure_clean_signoff |
| keep-out | 250 x 250 um, no cells or routing | nothing inside on the database or the GDS | make final-checks, run closure_clean |
| DRC, LVS | clean | clean (the kit's deck, density included; LVS 27 of 27) | run closure_clean_signoff |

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
simulation with its shift protocol and the testbench's SPI select
assertion, each check also on a bad input that it must fail. The RTL checks
run beside the flow, and the sign-off run and the checks on the placed
design then run side by side. Every part has a fixed thread count, 15 cores
in all, and the flow keeps its own 8, so the placed database is the one
that `make place` builds. Each lane writes its log to `build/ci/`, which is
printed when the lane ends, and `make ci` fails when either lane fails.
A fresh clone at commit `6f3380e` with an empty HOME passed `.ci/run` in
8.1 minutes on an otherwise idle machine.

`make gds` runs the flow to the filled GDS, and every stage reruns when the
content of its inputs changes. `make signoff` runs the project's checks on
the final chip (`make final-checks`: keep-out on the database and the GDS,
utilization, clock insertion delay and macro lead, and the scan shift on
the final netlist, each also on a bad input) and then the whole sign-off
run, 52 minutes on 8 threads on an otherwise idle machine; `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv` after a change that moves its figures.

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

## RTL freeze

The RTL is frozen at commit `3f09b41`, and the chip was signed off at it.
The outline that gives 52% is recorded in [runs/freeze.rst](runs/freeze.rst)
and is a goal of the sign-off limits. A later RTL change needs a reason from
a report, a review or a failing test.

## Known weaknesses

- The SRAM read path misses requirement 6 on 43 bits, as above. `make
  final-checks` runs the read-path check and goes on past its failure, so
  that the sign-off run still runs; the check's own bad input must fail.
- Release 1.0 has not been made: the release run, its record and the tag
  are still to come.

- Two mutants survive, the lost resets of `u_rx1.bit_count_reg` and
  `u_time.pps_event_reg`: no output can differ, for the reasons in
  [runs/closure_clean.rst](runs/closure_clean.rst). The bars allow them
  (28 of 30 caught).
- An RTL bench run from a random start with seed 2 fails the first ID read
  after reset in `test=spi` and `test=sched`. No sign-off check runs the RTL
  from random starts, and the gate-level runs from random starts pass. The
  cause has not been traced.
- The ECO upsizes drivers over their capacitance limit, but every cell has
  the kit's default limit of 0.3 pF, so this clears no capacitance miss by
  itself. The ECO's legaliser still moves some new cells up to 100 um in
  the full channel between the `u_q0` and `u_q1` macros.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, unit interfaces, floorplan, clocking, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and the self-checking testbench, own SRAM models with a fault hook |
| `constraints/` | SDC for the modes `func`, `shift` and `bist`, and the flow's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks: floorplan, four-state reset, scan shift, final keep-out, utilization and clocks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run records |
