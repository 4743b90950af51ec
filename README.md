# Gregale-RIU

Gregale-RIU is the subgraph reindex unit of a GNN training accelerator, in ASAP7 at 1.0 GHz. It takes a
sampled mini-batch of up to 4,096 edges with 30-bit global node IDs, deduplicates the IDs in four hardened
slice partitions, and returns the edges with 16-bit local IDs followed by the list of unique IDs. The top
level `riu` holds the hub (sampler ingress and a four-SRAM edge buffer), the spine (crossbar, reassembly
and outputs), the AHB-Lite control pocket and a sensor black box. Each `riu_slice` holds an ingress queue,
a four-bank ID buffer, a two-way dedup table with a 16-entry overflow store, two relabel lanes and the
unique list: 40 SRAM macros in all.

![Routed top level: four slices in the south leg, the hub with the edge buffer to the north, the notch at the northeast](runs/riu_routed.png)

The design is **not signed off** yet: the top has not had a whole sign-off run with DRC on its last layout.
The slice partition `riu_slice` passes its whole sign-off run (SIGNOFF PASS, 28 checks,
[slice-signoff-pass](runs/slice-signoff-pass.rst), again at commit e872aff). The top level `riu` is routed
to GDS on its L-shaped floorplan, and on its third layout every check of the sign-off command but DRC
passes (28 checks, [top-route-2](runs/top-route-2.rst), commit 50cc4da); DRC passed on the second layout.
The RTL is frozen at commit e872aff ([rtl-freeze](runs/rtl-freeze.rst)).

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 1.0 GHz, slice | slack >= 0 | +62.1 ps at sign-off, extracted, 5% OCV | [slice-signoff-pass](runs/slice-signoff-pass.rst) | e872aff |
| hold at FF, slice | slack >= 0 | +11.2 ps at sign-off | [slice-signoff-pass](runs/slice-signoff-pass.rst) | e872aff |
| setup, top, `func` and `shift`, every corner | slack >= 0 | +69.6 ps (`func`, SS) | [top-route-2](runs/top-route-2.rst) | 50cc4da |
| hold, top, `func` and `shift`, every corner | slack >= 0 | +12.0 ps (FF) | [top-route-2](runs/top-route-2.rst) | 50cc4da |
| flat timing across both levels, every mode and corner | slack >= 0 | setup +26.4 ps, hold +11.0 ps (`make flat-timing`) | [top-route-2](runs/top-route-2.rst) | 50cc4da |
| batch of 4,096 edges, 1,024 unique IDs | <= 5,400 cycles | 4,536 cycles (`bench_batch_cycles`) | [bench-first-pass](runs/bench-first-pass.rst) | ca3c165 |
| scatter rate | >= 3.5 keys a cycle | 4.0 (`bench_scatter_ids_per_cycle`) | [bench-first-pass](runs/bench-first-pass.rst) | ca3c165 |
| alarm to `throttle` | <= 3 cycles | 3 (`bench_max_alarm_cycles`) | [bench-first-pass](runs/bench-first-pass.rst) | ca3c165 |
| slice utilization | 53% | 54.2% of the core, routed | [slice-signoff-pass](runs/slice-signoff-pass.rst) | 3ae16c7 |
| channels between slices | <= 12 um | 11.88 um, routed | [top-route-2](runs/top-route-2.rst) | 50cc4da |
| SLVT share | <= 32% of cells | slice 3.6%, top 5.3% (routed) | [slice-route-1](runs/slice-route-1.rst), [top-route-2](runs/top-route-2.rst) | 1858697, 50cc4da |
| static IR drop in a slice | 1.0% of the 2.5% per rail | 0.57% | [slice-signoff-pass](runs/slice-signoff-pass.rst) | 3ae16c7 |
| static IR drop, top to the slices' pins | 1.5% | 1.43% on `VDD`, 1.22% on `VSS` | [top-route-2](runs/top-route-2.rst) | 50cc4da |
| IR drop summed over both levels | 2.5% per rail | 2.00% on `VDD`, 1.76% on `VSS` (`make check-ir`) | [top-route-2](runs/top-route-2.rst) | 50cc4da |
| IR drop at the sensor's supply pins | 1.5% | 1.03% on `VSS` (`make check-ir`) | [top-route-2](runs/top-route-2.rst) | 50cc4da |
| sensor keep-out | no cell within 4 um, no M1 to M5 wire over it | met (`make check-sensor-keepout`) | [top-route-2](runs/top-route-2.rst) | 50cc4da |
| clock trees | slice 175 +- 25 ps at SS, port registers within 50 ps of their mean, top balanced to the slices | met at SS, TT and FF (`make check-clock-tree`) | [top-route-2](runs/top-route-2.rst) | 50cc4da |
| size | about 115,000 cells | 4 x 22,205 slice cells + 25,186 top cells = 114,006, routed | [rtl-freeze](runs/rtl-freeze.rst) | 50cc4da |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 at the top | [bench-mutants](runs/bench-mutants.rst) | 88abc9f |
| sign-off | SIGNOFF PASS at both levels | `riu_slice` PASS; `riu` 28 of 28 checks pass without DRC (DRC passed on the second layout) | [slice-signoff-pass](runs/slice-signoff-pass.rst), [top-route-2](runs/top-route-2.rst) | e872aff, 50cc4da |

Timing through the memories rests on the kit's typical-only SRAM models with a 10% derate, so those
figures are estimates. The run table is [runs/index.rst](runs/index.rst).

## Open

- The top's last layout has not had a whole sign-off run with DRC; `make signoff` from a clean checkout
  gives it.
- The relabel lanes stall on a set's spill flag even for a key found at home, so about 7 in 100,000 nominal
  batches may exceed 5,400 cycles (specification review P2, in the review table).
- One mutant survives that no input at the top's ports can show (run record bench-mutants).
- The locked limits plan 50,000 cells per slice and 30,000 at the top, against the statement of work's
  estimates of 25,000 and 15,000; the sign-off size bar uses the locked figures.
- The SDCs set no clock-path slew limit, so no clock-pin slew script of our own runs; sign-off's `clocks`
  check bounds clock-pin slew at 60 ps at TT.
- The router's extraction reads some nets lighter than sign-off's; the ECO stage extracts with OpenROAD
  for that reason ([tools/README.rst](tools/README.rst)).

## Testing

The test command, which continuous integration runs, is:

    make test

It runs the reference model's and the project's checks' own tests (with the flat-timing judge's self-test),
the testbench at both levels with coverage and mutants, the slice's flow through placement with its
placement gate, the floorplan and scan check and the equivalence of the placed slice with the RTL, and the
early sign-off of both levels. `make model` runs the Murphi models (outside continuous integration).

`make signoff` (outside continuous integration, about two hours) builds every level from the checkout to GDS,
the top's ECO stage included, runs the sign-off command on the slice and then on the top, then the
project's own checks: scan shift through every chain, the four-state reset simulation, the SLVT share, the
floorplan of both levels, flat timing across both levels in every mode and corner, the sensor keep-out,
IR drop over both levels and at the sensor, and the clock trees. It ends with `make views`, the hand-off
views of both levels in `build/handoff`. It fails unless every step passes and both levels give SIGNOFF
PASS.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level
is signed off. Synthesis, layout, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD for pictures,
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
