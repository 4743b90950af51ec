# Gregale-RIU

Gregale-RIU is the subgraph reindex unit of a GNN training accelerator, in ASAP7 at 1.0 GHz. It takes a
sampled mini-batch of up to 4,096 edges with 30-bit global node IDs, deduplicates the IDs in four hardened
slice partitions, and returns the edges with 16-bit local IDs followed by the list of unique IDs. The top
level `riu` holds the hub (sampler ingress and a four-SRAM edge buffer), the spine (crossbar, reassembly
and outputs), the AHB-Lite control pocket and a sensor black box. Each `riu_slice` holds an ingress queue,
a four-bank ID buffer, a two-way dedup table with a 16-entry overflow store, two relabel lanes and the
unique list: 40 SRAM macros in all.

![Placed top level: slices in the south leg, hub with the edge buffer to the north, notch at the northeast](runs/riu_placed.png)

The design is **not signed off**. The slice partition `riu_slice` has passed its whole sign-off run
(SIGNOFF PASS, [slice-signoff-pass](runs/slice-signoff-pass.rst), commit 3ae16c7). The top level is placed
on its L-shaped floorplan; its clock tree, routing and sign-off are the next work, and every top-level
check that needs them is listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 1.0 GHz, slice | slack >= 0 | +62.1 ps at sign-off, extracted, 5% OCV | [slice-signoff-pass](runs/slice-signoff-pass.rst) | 3ae16c7 |
| hold at FF, slice | slack >= 0 | +11.2 ps at sign-off | [slice-signoff-pass](runs/slice-signoff-pass.rst) | 3ae16c7 |
| setup at SS, 1.0 GHz, top | slack >= 0 | +56.8 ps at placement, ideal clocks | [top-place-depth16](runs/top-place-depth16.rst) | ca3c165 |
| hold at FF, top | slack >= 0 | not measured: no clock tree yet | | |
| flat timing across both levels | slack >= 0 | not run yet | | |
| batch of 4,096 edges, 1,024 unique IDs | <= 5,400 cycles | 4,536 cycles (`bench_batch_cycles`) | [bench-first-pass](runs/bench-first-pass.rst) | ca3c165 |
| scatter rate | >= 3.5 keys a cycle | 4.0 (`bench_scatter_ids_per_cycle`) | [bench-first-pass](runs/bench-first-pass.rst) | ca3c165 |
| alarm to `throttle` | <= 3 cycles | 3 (`bench_max_alarm_cycles`) | [bench-first-pass](runs/bench-first-pass.rst) | ca3c165 |
| slice utilization | 53% | 54.2% of the core, routed | [slice-signoff-pass](runs/slice-signoff-pass.rst) | 3ae16c7 |
| channels between slices | <= 12 um | 11.988 um | [top-place-depth16](runs/top-place-depth16.rst) | ca3c165 |
| SLVT share | <= 32% of cells | slice 3.6% (routed), top 3.7% (placed) | [slice-route-1](runs/slice-route-1.rst), [top-place-depth16](runs/top-place-depth16.rst) | 1858697, ca3c165 |
| static IR drop in a slice | 1.0% of the 2.5% per rail | 0.57% | [slice-signoff-pass](runs/slice-signoff-pass.rst) | 3ae16c7 |
| static IR drop, top and sensor pins | 1.5% each | not measured: no routed top | | |
| size | about 115,000 cells | 4 x 22,205 routed slice cells + 22,415 placed top cells = 111,235 | slice and top runs | 3ae16c7, ca3c165 |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 at the top | [bench-mutants](runs/bench-mutants.rst) | 88abc9f |
| sign-off | SIGNOFF PASS at both levels | `riu_slice` PASS; `riu` function checks pass, layout checks not run | [slice-signoff-pass](runs/slice-signoff-pass.rst) | 3ae16c7 |

Timing through the memories rests on the kit's typical-only SRAM models with a 10% derate, so those
figures are estimates. The run table is [runs/index.rst](runs/index.rst).

## Testing

The test command, which continuous integration runs, is:

    make test

It runs the reference model's and the floorplan check's own tests, the testbench at both levels with
coverage and mutants, the slice's flow through placement with its placement gate, the floorplan and scan
check and the equivalence of the placed slice with the RTL, and the early sign-off of both levels. `make
model` runs the Murphi models (outside continuous integration).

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
