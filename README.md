# Gregale-RIU

Gregale-RIU is the subgraph reindex unit of a GNN training accelerator, in ASAP7 at 1.0 GHz. It takes a
sampled mini-batch of up to 4,096 edges with 30-bit global node IDs, deduplicates the IDs in four hardened
slice partitions, and returns the edges with 16-bit local IDs followed by the list of unique IDs. The top
level `riu` holds the hub (sampler ingress and a four-SRAM edge buffer), the spine (crossbar, reassembly
and outputs), the AHB-Lite control pocket and a sensor black box. Each `riu_slice` holds an ingress queue,
a four-bank ID buffer, a two-way dedup table with a 16-entry overflow store, two relabel lanes and the
unique list: 40 SRAM macros in all, about 115,000 cells.

## Release 1.0

Release 1.0 is **signed off by the sign-off command at both levels**. `make release` on a clean checkout of
commit d967582, in an empty build folder, built both levels from the checkout to GDS, ran the sign-off
command on each under its release bars (no open item, figures compared with `runs/signoff.csv`), then every
one of the project's own checks and the hand-off views, and **passed every step** (2026-12-25, 19:40 to 21:13 UTC,
[release-1.0](runs/release-1.0.rst)):

    SIGNOFF PASS riu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS riu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    views check: every check passed
    make release: every step passed

The pending list `signoff/pending` is empty; the sign-off command keeps one list of open items, so there is
no separate bench list. An earlier `make release` on commit 8f3d02d gave the same verdicts and figures and
failed only its last step, on a defect of the hand-off bundle's port-slack check, mended since.

![Routed top level: four slices in the south leg, the hub with the edge buffer to the north, the notch at the northeast](runs/riu_routed.png)

### Targets and results

Every figure below is from the release run, `make release` on a clean checkout of commit d967582
([release-1.0](runs/release-1.0.rst)), unless the row names another run.

| target | specification | measured at release 1.0 | run | commit |
|---|---|---|---|---|
| setup at SS, 1.0 GHz, slice | slack >= 0 | +43.2 ps at sign-off, extracted, 5% OCV | [release-1.0](runs/release-1.0.rst) | d967582 |
| hold, slice, every corner | slack >= 0 | +7.1 ps (FF) | [release-1.0](runs/release-1.0.rst) | d967582 |
| setup, top, `func` and `shift`, every corner | slack >= 0 | +61.9 ps (`func`, SS) | [release-1.0](runs/release-1.0.rst) | d967582 |
| hold, top, `func` and `shift`, every corner | slack >= 0 | +13.6 ps (FF) | [release-1.0](runs/release-1.0.rst) | d967582 |
| flat timing across both levels, every mode and corner | slack >= 0 | setup +38.6 ps, hold +13.1 ps (`make flat-timing`) | [release-1.0](runs/release-1.0.rst) | d967582 |
| batch of 4,096 edges, 1,024 unique IDs | <= 5,400 cycles | 4,536 cycles (`bench_batch_cycles`); cycle model tied to the RTL: mean 4,596.6, max 5,264 over 200,000 batches | [release-1.0](runs/release-1.0.rst), [relabel-monte-carlo](runs/relabel-monte-carlo.rst) | d967582, 603ab06 |
| scatter rate | >= 3.5 keys a cycle | 4.0 (`bench_scatter_ids_per_cycle`) | [release-1.0](runs/release-1.0.rst) | d967582 |
| alarm to `throttle` | <= 3 cycles | 3 on the RTL and on the routed netlist (`bench_alarm_cycles`, `gatesim`) | [release-1.0](runs/release-1.0.rst) | d967582 |
| die area | `riu` <= 189,100 um2, `riu_slice` <= 22,140 um2 | 189,041 um2 (532.44 x 355.05 um L), 22,132 um2 (124.2 x 178.2 um) | [release-1.0](runs/release-1.0.rst) | d967582 |
| slice utilization | 53% | 52.7% of the die (cells, taps and memories), routed | [release-1.0](runs/release-1.0.rst) | d967582 |
| channels between slices | <= 12 um | 11.88 um, routed | [release-1.0](runs/release-1.0.rst) | d967582 |
| SLVT share | <= 32% of cells | 5.80% of 114,918 cells (slice 4.1%, top 11.9%) | [release-1.0](runs/release-1.0.rst) | d967582 |
| static IR drop in a slice | 1.0% of the 2.5% per rail | 0.56% | [release-1.0](runs/release-1.0.rst) | d967582 |
| static IR drop, top to the slices' pins | 1.5% | 1.43% on `VDD`, 1.22% on `VSS` | [release-1.0](runs/release-1.0.rst) | d967582 |
| IR drop summed over both levels | 2.5% per rail | 2.00% on `VDD`, 1.75% on `VSS` (`make check-ir`) | [release-1.0](runs/release-1.0.rst) | d967582 |
| IR drop at the sensor's supply pins | 1.5% | 0.49% on `VDD`, 1.11% on `VSS` (`make check-ir`) | [release-1.0](runs/release-1.0.rst) | d967582 |
| sensor keep-out | no cell within 4 um, no M1 to M5 wire over it | met (`make check-sensor-keepout`) | [release-1.0](runs/release-1.0.rst) | d967582 |
| clock trees | slice 175 +- 25 ps at SS, port registers within 50 ps of their mean, top balanced to the slices | slice 155.9 to 175.8 ps; top port registers within 16.7 ps; balance within 41.7 ps (`make check-clock-tree`) | [release-1.0](runs/release-1.0.rst) | d967582 |
| DRC and LVS | no class of error beyond a stock block's | 0 judged markers on five draws of windows at each level (44.0% of the slice, 56.3% of the top); LVS traced clean | [release-1.0](runs/release-1.0.rst) | d967582 |
| size | about 115,000 cells | 4 x 22,451 slice cells + 25,114 top cells = 114,918, routed | [release-1.0](runs/release-1.0.rst) | d967582 |
| power | (no limit) | 229.9 mW at TT, estimate | [release-1.0](runs/release-1.0.rst) | d967582 |
| coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 in control logic | 99.1% lines, 98.8% branches; 29 of 30, 20 of 20 | [release-1.0](runs/release-1.0.rst) | d967582 |
| sign-off | SIGNOFF PASS at both levels | `riu_slice` PASS (29 checks), `riu` PASS (30 checks), release bars | [release-1.0](runs/release-1.0.rst) | d967582 |

Timing through the memories rests on the kit's typical-only SRAM models with a 10% derate, so those
figures are estimates. The run table is [runs/index.rst](runs/index.rst).

### Closed in this release

- Review P2: the relabel lanes no longer stall for a key found at home or in the overflow store. The
  reference model's cycle model now gives the RTL's `BATCH_CYCLES` exactly (`make cycle-tie`, 24 of 24
  batches), and over 200,000 nominal batches its maximum is 5,264 cycles, none over 5,400
  ([relabel-monte-carlo](runs/relabel-monte-carlo.rst)).
- A command and keys never reach a slice in one cycle: the rule is in the interface specification (Slice
  ports) and an assertion at the slice's ports checks it; the directed test at the slice's ports shows it
  fires on a bad input (`make slice-ports`).
- The die-area goals of both levels (at most 189,100 and 22,140 um2) pass at sign-off.
- The hand-off bundle (`make views`) with standalone constraints for each mode and corner, read-back checks
  and a self-test; one `clock_finish.tcl` and one `tree_report.tcl` for both levels, with both levels'
  routed DEFs unchanged; `make release`; DRC on four further draws of windows at both levels.
- One `make release` from a clean checkout of the release commit passed every step: both sign-off runs under
  the release bars, every own check and the hand-off views with their read-back checks.

### Open

- DRC is sampled: the five draws together checked 44.0% of the slice's windows and 56.3% of the top's; the
  rest were not checked.
- The kit's memories have typical views only (derated 10%) and no layout, so figures through them are
  estimates; the sensor's views are the project's stand-ins from the statement of work, to be replaced by
  the analog team's (integration notes, Sensor views, with the checks to run again).
- One mutant of the slice's ingress queue survives; the slice port rule forbids the only input that would
  show it ([bench-mutants](runs/bench-mutants.rst)).
- The top's GDS reaches up to 0.023 um past its LEF outline along the south and north edges, and the merged
  GDS holds 247 cells with some shapes twice, 238 standard cells and 9 via cells (the kit's and the slice's
  copy, same shapes); the bundle's GDS check reports both and does not fail on them.
- The Liberty models of both levels are timed on the router's own extraction, which reads some nets lighter
  than sign-off's; the handed-over SPEF is extracted as sign-off extracts it. Flat timing across both levels
  with that SPEF passes.
- The slice's hold slack at FF is +7.1 ps at sign-off, little above the 4 to 6 ps that flat timing has been
  seen to lose inside a block elsewhere; flat timing across both levels gives +13.1 ps there.
- Review rows M1 to M4 and M6 got their tests after the release, in continuous integration and not in the
  release run: a directed test at the slice's ports (`make slice-dedup`, commit 1201707) and the top-level
  bench's `route_full` run (`make route-full`, commit 15f733f), each with a self-test on reverted copies
  of the RTL. A repeated key with the stale word's own tag cannot show the M1 revert at the ports.
- In the simulator's four-state runs, every run of the top-level bench reports 60 failures of slice
  assertions at 1.5 ns, while both resets are held and the slices' reset flops are still unknown; the
  simulator then exits 1. `make route-full` lists them and counts only failures after the bench's 24-cycle
  reset. The assertions' `disable iff` does not hold them off on an unknown reset.
- The spine's route store has one slot more than the route counter lets it use: with the head register, 15
  slots hold the 16 routes, and a copy with 15 passes `route_full` (about 10 flops unused; no fault).
- The router's extraction reads some nets lighter than sign-off's; the ECO stage extracts with OpenROAD
  for that reason ([tools/README.rst](tools/README.rst)).

### Hand-off bundle

`make views` (the last step of `make signoff` and `make release`) writes the bundle to `build/handoff/`
from the routed databases of the run: for `riu` and `riu_slice` the GDS, abstract LEF, Liberty at SS, TT
and FF, final netlist, SPEF and the constraints of each mode and corner, the sensor's views as the block was
built with them, a `MANIFEST` naming the commit and a `SHA256SUMS` file. It then reads every view back and
fails on any missing cell, pin or arc. Nothing of the bundle is committed: it rebuilds from the release
commit. The [integration notes](doc/integration.rst) say how to place, power and time `riu` from it.

## Testing

The test command, which continuous integration runs, is:

    make test

It runs the reference model's and the project's checks' own tests (with the flat-timing judge's self-test),
the directed tests at the slice's ports (legal traffic, and a command with keys that must fail; the dedup
cases of review rows M1 to M4, `make slice-dedup`, with `make slice-dedup-selftest` showing each case fail on
a copy of the RTL with that row's fix reverted), the top-level bench's `route_full` run of review row M6
(`make route-full`, with `make route-full-selftest` on copies of the RTL with a smaller route store), the check
that the integration notes' slice port budget table matches the slice's constraints, the testbench at both
levels with coverage and mutants, the slice's flow through placement with its placement gate, the floorplan
and scan check and the equivalence of the placed slice with the RTL, and the early sign-off of both levels.
`make model` runs the Murphi models (outside continuous integration). `make cycle-tie` runs the bench's
nominal batches, the overflow run and the workload in the simulator and fails unless the reference model's
cycle model gives each batch's `BATCH_CYCLES` exactly; `make cycle-tie-selftest` shows that it fails on a
model one cycle off and that the bench's `spill_found` test fails on the relabel lanes of commit 1b69520.

`make signoff` (outside continuous integration, about two hours) builds every level from the checkout to GDS,
the top's ECO stage included, runs the sign-off command on the slice and then on the top, then the
project's own checks: scan shift through every chain, the four-state reset simulation, the SLVT share, the
floorplan of both levels, flat timing across both levels in every mode and corner, the sensor keep-out,
IR drop over both levels and at the sensor, and the clock trees. It ends with `make views`, the hand-off
bundle of both levels in `build/handoff` and its checks (integration notes, Hand-off views). It fails
unless every step passes and both levels give SIGNOFF PASS. `make views-selftest`, run after `make views`,
shows each of the bundle's checks failing on a damaged copy of its input. `make release` runs the same steps
with the sign-off command's release bars (`--release`), under which an item of the pending list fails too.

`make drc-seeds DRC_SEEDS="11 12 13 14"` runs the sign-off DRC of both levels again on other draws of
windows, one run for each seed (`DRC_SEED_LEVELS` picks the levels), and writes `build/drc_seeds/summary.md`:
the windows, judged markers and stock-rule counts of each run, and the share of each die that all draws
cover together, the sign-off run's own draw included. `make drc-seeds-selftest` shows that the table fails
on a damaged copy of a run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level
is signed off. Synthesis, layout, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD for pictures and the ECO stage's extraction,
Verilator, Python 3 with pytest, and rumur for the Murphi models.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with the memory, clock-gate and synchronizer wrappers |
| `views/` | the sensor's LEF, Liberty and model; the project's simulation models of the kit's memories |
| `tb/`, `tests/cases/` | the self-checking testbench and the test inputs that the project writes |
| `model/` | the Python reference model and the Murphi models |
| `doc/` | the plan (the specification), the interface specification, integration notes and the review table |
| `sdc/` | constraints by level and mode |
| `flow/` | the flow's settings and the floorplan, macro, pin, grid, scan and report scripts |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks of the targets that sign-off does not measure |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run records and pictures |
