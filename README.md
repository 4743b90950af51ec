# Gregale-RIU

Gregale-RIU is the subgraph reindex unit of a GNN training accelerator, in ASAP7 at 1.0 GHz. It takes a
sampled mini-batch of up to 4,096 edges with 30-bit global node IDs, deduplicates the IDs in four hardened
slice partitions, and returns the edges with 16-bit local IDs followed by the list of unique IDs. The top
level `riu` holds the hub (sampler ingress and a four-SRAM edge buffer), the spine (crossbar, reassembly
and outputs), the AHB-Lite control pocket and a sensor black box. Each `riu_slice` holds an ingress queue,
a four-bank ID buffer, a two-way dedup table with a 16-entry overflow store, two relabel lanes and the
unique list: 40 SRAM macros in all.

![Routed top level: four slices in the south leg, the hub with the edge buffer to the north, the notch at the northeast](runs/riu_routed.png)

The design is **signed off**: `make signoff` on a clean checkout of commit e649a51 gave SIGNOFF PASS for the
slice partition `riu_slice` (28 checks) and for the top level `riu` (30 checks, DRC included), and every
one of the project's own checks passed, the slice's floorplan check after a fix to the check itself
([signoff-clean-1](runs/signoff-clean-1.rst)). The RTL is frozen at commit e872aff
([rtl-freeze](runs/rtl-freeze.rst)).

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 1.0 GHz, slice | slack >= 0 | +62.1 ps at sign-off, extracted, 5% OCV | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| hold, slice, every corner | slack >= 0 | +11.2 ps (FF) | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| setup, top, `func` and `shift`, every corner | slack >= 0 | +69.6 ps (`func`, SS) | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| hold, top, `func` and `shift`, every corner | slack >= 0 | +12.0 ps (FF) | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| flat timing across both levels, every mode and corner | slack >= 0 | setup +26.4 ps, hold +11.0 ps (`make flat-timing`) | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| batch of 4,096 edges, 1,024 unique IDs | <= 5,400 cycles | 4,536 cycles (`bench_batch_cycles`) | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| scatter rate | >= 3.5 keys a cycle | 4.0 (`bench_scatter_ids_per_cycle`) | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| alarm to `throttle` | <= 3 cycles | 3 (`bench_max_alarm_cycles`) | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| slice utilization | 53% | 52.6% of the die (cells, taps and memories), routed | [signoff-clean-1](runs/signoff-clean-1.rst) | 03e101d |
| channels between slices | <= 12 um | 11.88 um, routed | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| SLVT share | <= 32% of cells | 3.94% of 114,006 cells (slice 3.6%, top 5.3%) | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| static IR drop in a slice | 1.0% of the 2.5% per rail | 0.57% | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| static IR drop, top to the slices' pins | 1.5% | 1.43% on `VDD`, 1.22% on `VSS` | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| IR drop summed over both levels | 2.5% per rail | 2.00% on `VDD`, 1.76% on `VSS` (`make check-ir`) | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| IR drop at the sensor's supply pins | 1.5% | 0.48% on `VDD`, 1.03% on `VSS` (`make check-ir`) | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| sensor keep-out | no cell within 4 um, no M1 to M5 wire over it | met (`make check-sensor-keepout`) | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| clock trees | slice 175 +- 25 ps at SS, port registers within 50 ps of their mean, top balanced to the slices | slice 166 to 186 ps; port registers within 30.2 ps; balance within 38.3 ps (`make check-clock-tree`) | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| DRC and LVS | no class of error beyond a stock block's | 0 markers judged at both levels; LVS traced clean | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |
| size | about 115,000 cells | 4 x 22,205 slice cells + 25,186 top cells = 114,006, routed | [rtl-freeze](runs/rtl-freeze.rst) | e649a51 |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 at the top | [bench-mutants](runs/bench-mutants.rst) | 88abc9f |
| sign-off | SIGNOFF PASS at both levels | `riu_slice` PASS (28 checks), `riu` PASS (30 checks) | [signoff-clean-1](runs/signoff-clean-1.rst) | e649a51 |

Timing through the memories rests on the kit's typical-only SRAM models with a 10% derate, so those
figures are estimates. The run table is [runs/index.rst](runs/index.rst).

## Open

- The relabel lanes stall on a set's spill flag even for a key found at home, so about 7 in 100,000 nominal
  batches may exceed 5,400 cycles (specification review P2, in the review table).
- One mutant survives that no input at the top's ports can show (run record bench-mutants).
- The locked limits plan 50,000 cells per slice and 30,000 at the top, against the statement of work's
  estimates of 25,000 and 15,000; the sign-off size bar uses the locked figures.
- DRC is sampled: the command checked 389 of the top's 1,944 windows and 47 of the slice's 234.
  `make drc-seeds` checks other draws.
- The SDCs set no clock-path slew limit, so no clock-pin slew script of our own runs; sign-off's `clocks`
  check bounds clock-pin slew at 60 ps at TT (31.0 ps measured).
- The router's extraction reads some nets lighter than sign-off's; the ECO stage extracts with OpenROAD
  for that reason ([tools/README.rst](tools/README.rst)).

## Testing

The test command, which continuous integration runs, is:

    make test

It runs the reference model's and the project's checks' own tests (with the flat-timing judge's self-test),
the directed test at the slice's ports (legal traffic, and a command with keys that must fail), the check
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
