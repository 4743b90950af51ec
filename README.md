# Gregale-RIU

Gregale-RIU is the subgraph reindex unit of a GNN training accelerator, in ASAP7 at 1.0 GHz. It takes a
sampled mini-batch of up to 4,096 edges with 30-bit global node IDs, deduplicates the IDs in four hardened
slice partitions, and returns the edges with 16-bit local IDs followed by the list of unique IDs. The top
level `riu` holds the hub (sampler ingress and a four-SRAM edge buffer), the spine (crossbar, reassembly
and outputs), the AHB-Lite control pocket and a sensor black box. Each `riu_slice` holds an ingress queue,
a four-bank ID buffer, a two-way dedup table with a 16-entry overflow store, two relabel lanes and the
unique list: 40 SRAM macros in all, about 115,000 cells.

## Release 1.0.1

Release 1.0.1 is **signed off by the sign-off command at both levels**. `make release` on a clean checkout of
commit 9438099, in an empty build folder, built both levels from the checkout to GDS, ran the sign-off command
on each under its release bars (no open item, figures compared with `runs/signoff.csv`), then every one of
the project's own checks, the hand-off views, flat timing and the comparison of the slice models with flat
timing, and **passed every step** (2026-12-26, 02:57 to 04:21 UTC, [release-1.0.1](runs/release-1.0.1.rst)):

    SIGNOFF PASS riu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS riu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    views check: every check passed
    port comparison: PASS, every slice pin within 5 ps of flat timing but 2 pin checks allowed with their cause
    make release: every step passed

The pending list `signoff/pending` is empty. The release before it is release 1.0, commit d967582
([release-1.0](runs/release-1.0.rst)); it stays buildable from that commit.

![Routed top level: four slices in the south leg, the hub with the edge buffer to the north, the notch at the northeast](runs/riu_routed.png)

### Targets and results

Every figure below is from the release run, `make release` on a clean checkout of commit 9438099
([release-1.0.1](runs/release-1.0.1.rst)), unless the row names another run.

| target | specification | measured at release 1.0.1 | run | commit |
|---|---|---|---|---|
| setup at SS, 1.0 GHz, slice | slack >= 0 | +43.2 ps at sign-off, extracted, 5% OCV | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| hold, slice, every corner | slack >= 0 | +7.1 ps (FF) | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| setup, top, `func` and `shift`, every corner | slack >= 0 | +53.1 ps (`func`, SS) | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| hold, top, `func` and `shift`, every corner | slack >= 0 | +12.6 ps (FF) | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| flat timing across both levels, every mode and corner | slack >= 0 | setup +15.0 ps, hold +12.6 ps (`make flat-timing`, on the hand-off SPEFs); the worst path, to `edge_valid`, has +76.6 ps at sign-off, since the router's timer counts output budgets from the reference register more tightly than sign-off's (`make budget-timers`) | [release-1.0.1](runs/release-1.0.1.rst), [budget-timers](runs/budget-timers.rst) | 9438099, 4d055df |
| slice models against flat timing | within 5 ps at every slice pin (review V3) | every slice pin within 5 ps at SS and FF in both modes but `u_slice2/resp_id[1]`, setup at FF, 5.2 ps optimistic, allowed with its cause (`make port-compare`) | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| batch of 4,096 edges, 1,024 unique IDs | <= 5,400 cycles | 4,536 cycles (`bench_batch_cycles`); cycle model tied to the RTL: mean 4,596.6, max 5,264 over 200,000 batches | [release-1.0.1](runs/release-1.0.1.rst), [relabel-monte-carlo](runs/relabel-monte-carlo.rst) | 9438099, 603ab06 |
| scatter rate | >= 3.5 keys a cycle | 4.0 (`bench_scatter_ids_per_cycle`) | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| alarm to `throttle` | <= 3 cycles | 3 on the RTL and on the routed netlist (`bench_alarm_cycles`, `gatesim`) | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| die area | `riu` <= 189,100 um2, `riu_slice` <= 22,140 um2 | 189,043 um2 (532.44 x 355.05 um L), 22,132 um2 (124.2 x 178.2 um) | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| GDS inside the outline, each cell once | (review V1, V2) | 0 shapes past the outline or in the notch, 0 cells with shapes twice, at both levels (`make views`) | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| slice utilization | 53% | 52.7% of the die (cells, taps and memories), routed | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| channels between slices | <= 12 um | 11.88 um, routed | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| SLVT share | <= 32% of cells | 4.42% of 114,089 cells (slice 4.1%, top 5.6%) | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| static IR drop in a slice | 1.0% of the 2.5% per rail | 0.56% | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| static IR drop, top to the slices' pins | 1.5% | 1.42% on `VDD`, 1.26% on `VSS` | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| IR drop summed over both levels | 2.5% per rail | 1.98% on `VDD`, 1.79% on `VSS` (`make check-ir`) | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| IR drop at the sensor's supply pins | 1.5% | 0.49% on `VDD`, 1.07% on `VSS` (`make check-ir`) | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| sensor keep-out | no cell within 4 um, no M1 to M5 wire over it | met (`make check-sensor-keepout`) | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| clock trees | slice 175 +- 25 ps at SS, port registers within 50 ps of their mean, top balanced to the slices | slice 155.9 to 175.8 ps at SS; top port registers within 16.0 ps of their mean; balance within 42.9 ps (`make check-clock-tree`) | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| DRC and LVS | no class of error beyond a stock block's | 0 judged markers on every draw; 76.9% of the slice's windows (42 draws) and 75.9% of the top's (11 draws), at least the 75% of review V6; LVS traced clean | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| size | about 115,000 cells | 4 x 22,451 slice cells + 24,285 top cells = 114,089, routed | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| power | (no limit) | 229.3 mW at TT, estimate | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 in control logic | slice: 98.8% lines, 98.7% branches, 29 of 30, 20 of 20; top: 99.1%, 98.8%, 29 of 30, 20 of 20 | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |
| sign-off | SIGNOFF PASS at both levels | `riu_slice` PASS (29 checks), `riu` PASS (30 checks), release bars | [release-1.0.1](runs/release-1.0.1.rst) | 9438099 |

Timing through the memories rests on the kit's typical-only SRAM models with a 10% derate, so those
figures are estimates. The run table is [runs/index.rst](runs/index.rst).

### Against release 1.0

| figure | release 1.0 (d967582) | release 1.0.1 (9438099) |
|---|---|---|
| setup, slice (SS) / hold, slice (FF) | +43.2 / +7.1 ps | +43.2 / +7.1 ps |
| setup, top (`func`, SS) / hold, top (FF) | +61.9 / +13.6 ps | +53.1 ps / +12.6 ps |
| flat timing, setup / hold | +38.6 / +13.1 ps (router's SPEF) | setup +15.0 ps, hold +12.6 ps (hand-off SPEFs) |
| IR drop summed over both levels, `VDD` / `VSS` | 2.00% / 1.75% | 1.98% on `VDD`, 1.79% on `VSS` |
| IR drop at the sensor's pins, `VDD` / `VSS` | 0.49% / 1.11% | 0.49% on `VDD`, 1.07% on `VSS` |
| die area, `riu` / `riu_slice` | 189,043 / 22,132 um2 (given as 189,041 in its record, a misprint of 189,042.8) | 189,043 um2 / 22,132 um2 |
| cells (4 slices and the top) | 114,918 | 114,089 |
| SLVT share | 5.80% | 4.42% |
| power at TT | 229.9 mW | 229.3 mW |
| DRC coverage, slice / top | 44.0% / 56.3% (5 draws each) | 76.9% / 75.9% (42 and 11 draws; 75% asked) |
| GDS shapes past the outline, top | up to 0.023 um on 34 layer sides | none (none in the notch either) |
| cells with shapes twice, top's GDS | 247 | 0 |
| slice's own mutant draw | 26 of 30, 20 of 20 | 29 of 30, 20 of 20 |

### Closed in this release

Each item is a row of the [design review](doc/design_review.rst) (V1 to V8), as a review of release 1.0.

- V1: the top's GDS lies inside its outline. The core keeps one row from the die's south and north edges and
  the notch's floor, so no row cell, rail, strap or via reaches past the die; release 1.0's reached 0.023 um
  past it. The bundle's GDS check fails on any shape past the LEF's outline or inside the notch, and fails on
  the release-1.0 GDS.
- V2: each standard cell and via cell is defined once in the top's GDS, with the kit's shapes, and the slice
  is placed as its own cell tree (release 1.0: 247 cells held their shapes twice). The GDS check fails on a
  doubled cell and on a standard cell that differs from the kit's, and fails on the release-1.0 GDS.
- V3: both levels' Liberty models at SS, TT and FF are timed on the SPEF that the bundle hands over,
  extracted as sign-off extracts it, one corner a session; flat timing reads the same SPEFs. `make
  port-compare` holds the top's slack at every slice pin, with the slices as their models, within 5 ps of
  flat timing at SS and FF (release 1.0's slice models were up to 10.1 ps off and fail it).
- V4: the assertions hold off while their reset or arming is unknown, so every four-state run of the bench
  exits 0 with no report before the reset ends (release 1.0: 60 reports at 1.5 ns and exit 1); both
  levels' synthesized netlists are unchanged. `make route-full` and the cycle tie fail on any non-zero exit,
  and `make four-state-bench-selftest` shows an assertion that fails after the reset failing the run.
- V5: the spine's route store has the 15 slots that the route counter uses (11 flops fewer).
- V6: further DRC draws on this release's layouts, after the release run, brought the windows checked to
  76.9% of the slice's (42 draws) and 75.9% of the top's (11 draws), from 44.0% and 56.3%; no draw judged
  a marker.
- V7: the slice's own mutant draw now catches 29 of 30 (release 1.0: 26 of 30, survivors unlisted), with
  two bench checks within sign-off's twelve runs (below).
- Flat timing and the hand-off bundle now read one SPEF per level, the one that the models are timed on.

### Coverage and mutants

| level | lines | branches | mutants, all | mutants, control logic | survivor |
|---|---|---|---|---|---|
| `riu_slice` (slice's own draw) | 98.8% | 98.7% | 29 of 30 | 20 of 20 | 6: bit 5 of `unique_count`'s reset value (`rtl/riu_slice_control.sv`); it shows at no port of the top (review V8) |
| `riu` (top's draw) | 99.1% | 98.8% | 29 of 30 | 20 of 20 | a bit of the ingress queue's lane ranking (`rtl/riu_slice_ingress.sv`), which only a command with keys in one cycle would use; the slice port rule forbids that input ([bench-mutants](runs/bench-mutants.rst)) |

The slice's survivors of release 1.0 (lane 0 comparing at the probe distance outside a probe, and a set's
spill flag raised without a displaced key, inverted or stuck at 1) are caught by `reset_core`, which cuts four
lane-0 probes with an 8-cycle core reset and checks the next batch, and by `overflow,spill_found`, which
now also holds a batch of 512 misses in unspilled sets to the cycle model's `BATCH_CYCLES` exactly. `make
slice-broken-selftest` shows each check fail on a one-line broken copy of the RTL.

### Open

- DRC is sampled: all draws on this release's layouts together checked 76.9% of the slice's 10 um windows
  (42 draws) and 75.9% of the top's (11 draws), which meets the 75% that the review of release 1.0 asked
  for (review V6). The other windows were not checked: 54 of the slice's, 44 of them over the memories
  and channels, and 387 of the top's. Each draw takes a fifth of the windows and favours those full of
  cells, so the slice's last twelve draws added 9 windows in all.
- The kit's memories have typical views only (derated 10%) and no layout, so figures through them are
  estimates; the sensor's views are the project's stand-ins from the statement of work, to be replaced by
  the analog team's (integration notes, Sensor views, with the checks to run again).
- Two mutants survive, one at each level's draw (Coverage and mutants, above): the top's in the ingress
  queue's lane ranking, which the slice port rule keeps from any input; the slice's in the reset value of
  `unique_count`, which no port of the top shows (review V8) and which a test at the slice's own ports
  would need.
- The slice's hold slack at FF is +7.1 ps at sign-off, little above the 4 to 6 ps that flat timing has been
  seen to lose inside a block elsewhere; flat timing across both levels gives +12.8 ps there.
- A repeated key with the stale word's own tag cannot show review M1's revert at the slice's ports; the
  directed test catches it only with a new tag.
- The top's ECO stage only upsizes the drivers of nets over the slew limit. In one trial layout during
  this work a pin stayed over the limit behind an inverter of the largest size, and the stage failed, as
  it must; it has no step that splits such a net.
- The router's own extraction differs from sign-off's, so the ECO stage, the models, the hand-off SPEF and
  flat timing all extract with OpenROAD ([tools/README.rst](tools/README.rst)).
- The router's timer, which repair, the ECO stage, flat timing and the model comparison run in, counts a
  port budget from the other side of its reference register's arrival window than OpenSTA, which sign-off
  runs: on the three tightest outputs it reads setup 18 to 35 ps and hold 18 to 56 ps tighter
  ([budget-timers](runs/budget-timers.rst)). A tile that times the block in another timer sees other
  port slacks; the integration notes, Port budgets, say so.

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

It runs the reference model's and the project's checks' own tests (with the self-tests of the flat-timing
judge and of the judge of `make port-compare`),
the directed tests at the slice's ports (legal traffic, and a command with keys that must fail; the dedup
cases of review rows M1 to M4, `make slice-dedup`, with `make slice-dedup-selftest` showing each case fail on
a copy of the RTL with that row's fix reverted), the top-level bench's `route_full` run of review row M6
(`make route-full`, which fails on any report of the simulator, with `make route-full-selftest` on copies of
the RTL with a smaller and a larger route store), the slice bench checks of review V7 on one-line broken
copies of the RTL (`make slice-broken-selftest`), an assertion made to fail after the reset in a four-state
run of the bench (`make four-state-bench-selftest`, review V4), the cycle tie, the check
that the integration notes' slice port budget table matches the slice's constraints, the testbench at both
levels with coverage and mutants, the slice's flow through placement with its placement gate, the floorplan
and scan check and the equivalence of the placed slice with the RTL, and the early sign-off of both levels.
`make model` runs the Murphi models (outside continuous integration). `make cycle-tie` runs the bench's
nominal batches, the overflow run and the workload in the simulator and fails unless the reference model's
cycle model gives each batch's `BATCH_CYCLES` exactly; `make cycle-tie-selftest` shows that it fails on a
model one cycle off and that the bench's `spill_found` test fails on the relabel lanes of commit 1b69520;
it also fails when the simulator exits non-zero.

`make signoff` (outside continuous integration, about two hours) builds every level from the checkout to GDS,
the top's ECO stage included, runs the sign-off command on the slice and then on the top, then the
project's own checks: scan shift through every chain, the four-state reset simulation, the SLVT share, the
floorplan of both levels, the sensor keep-out, IR drop over both levels and at the sensor, and the clock
trees. Then `make views` writes the hand-off bundle of both levels in `build/handoff` and runs its checks
(integration notes, Hand-off views), among them the GDS check, which fails on any shape past the outline or
in the notch and on any cell defined twice; flat timing across both levels in every mode and corner runs on
the bundle's SPEFs; and `make port-compare` holds the top's slack at every slice pin, with the slices as
their Liberty models, within 5 ps of flat timing at SS and FF. It fails unless every step passes and both
levels give SIGNOFF PASS. `make views-selftest`, run after `make views`, shows each of the bundle's checks
failing on a damaged copy of its input (`make gds-selftest` the GDS check's alone), and `make
slice-model-selftest` shows the model session refusing a SPEF that leaves loaded nets without parasitics. `make release` runs the same steps
with the sign-off command's release bars (`--release`), under which an item of the pending list fails too.

`make drc-seeds DRC_SEEDS="11 12 13 14"` runs the sign-off DRC of both levels again on other draws of
windows, one run for each seed (`DRC_SEED_LEVELS` picks the levels), and writes `build/drc_seeds/summary.md`:
the windows, judged markers and stock-rule counts of each run, and the share of each die that all draws
cover together, the sign-off run's own draw included, split between the windows at least half in rows of
cells and the others. `make drc-seeds-selftest` shows that the table fails
on a damaged copy of a run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level
is signed off. Synthesis, layout, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD for pictures and for the extraction
of the ECO stage, the Liberty models and the hand-off SPEF, KLayout's Python module for the top's GDS merge
and the GDS checks, Verilator, Python 3 with pytest, and rumur for the Murphi models.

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
