# Yeppoon-T2G

Yeppoon-T2G is a four-pipe DVB-T2 gateway scheduler chip on IHP SG13G2 with a
115 MHz core clock. Four serial transport streams come in, each pipe's packets
are adapted and queued, a packer builds short-FEC baseband frames, and a
scheduler decides for every interleaving frame how many FEC blocks each pipe
gets. An output formatter sends the signaling, the frame map and the BB frames
to a separate T2 modulator over a byte bus with a forwarded 57.5 MHz clock. The
chip has about 33,000 logic cells with scan and eight SRAM macros inside a
60-pad ring, and it is implemented flat as one level, `yeppoon_chip`.

<img src="runs/closure_eco.png" width="360" alt="routed yeppoon_chip with seal ring and fill">

The design is **not signed off**. The latest whole sign-off run, on the
routed and filled chip with its seal ring from run `closure_eco` (RTL of
commit `3f09b41`, flow of commit `37d4d61`), ended in SIGNOFF FAIL with 23
checks passed, DRC and LVS among them. Func and bist close at every corner.
What still fails is the shift mode's recovery and `spi_miso` output at the
slow corner, eleven capture registers 18 fF over their capacitance limit,
one clock pin's slew, and the run record, each with its figure in
`signoff/pending`. The flow now has a third ECO round, timed by the shift
mode, and upsizes drivers over their capacitance limit. On a copy of the
same database these closed slack in every mode and corner (partial
sign-off run `eco3_timing`), but they have not been through a whole run
yet.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup | 8.696 ns, slow corner, every mode | func and bist met; shift recovery -0.490 ns from `scan_en`, `spi_miso` output -0.152 ns | run closure_signoff |
| hold | every mode, slow and fast corners | met (+0.052 ns) | run closure_signoff |
| size | about 31,000 cells with scan | 35,190 logic cells, 5,993 scan flops (13.5% over, see the records) | runs cell_count, synth_adders |
| allocation | at most 1,024 cycles (four lanes) | 695 in the workload, 823 worst case by analysis | bench workload, specification |
| packer | one 32-bit word per cycle | 1.0 | bench workload |
| frame tick to first signaling byte | at most 9 cycles (8 in simulation) | 6 | bench workload |
| memory BIST | at most 6,000 cycles | 5,132 | bench bist |
| scan chains | 4, balanced within 5% | 1,499 / 1,498 / 1,498 / 1,498, shift simulation passes on the final netlist | make final-checks, run closure_eco |
| utilization | 52% routed | 52.04% | make final-checks, run closure_eco |
| static IR drop | at most 3% per rail | 1.50% (17.96 mV), at 75.98 mW | run closure_signoff |
| keep-out | 250 x 250 um, no cells or routing | nothing inside on the database or the GDS | make final-checks, run closure_eco |
| DRC, LVS | clean | clean (the kit's deck, density included; LVS 27 of 27) | run closure_signoff |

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

It runs the sign-off command on the lock, the design, the testbench, coverage
and mutants, the flow through placement with the floorplan and scan checks,
the sign-off command's early check of the constraints on the placed database,
the four-state reset check and the scan shift simulation with its shift
protocol, each check also on a bad input that it must fail. `make gds` runs
the flow to the filled GDS, and every stage reruns when the content of its
inputs changes. `make signoff` runs the project's checks on the final chip
(`make final-checks`: keep-out on the database and the GDS, utilization,
clock insertion delay and macro lead, and the scan shift on the final
netlist, each also on a bad input) and then the whole sign-off run.

## RTL freeze

The RTL is frozen at commit `3f09b41`. The runs since then ask for no RTL
change: every remaining miss is in the layout. The outline that gives 52%
is recorded in [runs/freeze.rst](runs/freeze.rst). A later RTL change needs a
reason from a report, a review or a failing test.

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
