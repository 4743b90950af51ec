# Gregale-RIU

Gregale-RIU is the subgraph reindex unit of a GNN training accelerator, in ASAP7 at 1.0 GHz. It takes a
sampled mini-batch of up to 4,096 edges with 30-bit global node IDs, deduplicates the IDs in four hardened
slice partitions, and returns the edges with 16-bit local IDs followed by the list of unique IDs. The top
level `riu` holds the hub (sampler ingress and a four-SRAM edge buffer), the spine (crossbar, reassembly
and outputs), the AHB-Lite control pocket and a sensor black box. Each `riu_slice` holds an ingress queue,
a four-bank ID buffer, a two-way dedup table with a 16-entry overflow store, two relabel lanes and the
unique list: 40 SRAM macros in all.

![Routed top level: four slices in the south leg, the hub with the edge buffer to the north, the notch at the northeast](runs/riu_routed.png)

The design is **not signed off**. The slice partition `riu_slice` has passed its whole sign-off run
(SIGNOFF PASS, [slice-signoff-pass](runs/slice-signoff-pass.rst), commit 3ae16c7). The top level is routed
to GDS on its L-shaped floorplan, and its first whole sign-off run without DRC failed on six items (one, structure, since mended), all
listed with their figures in `signoff/pending` ([top-route-1](runs/top-route-1.rst), commit b28f0b8).

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 1.0 GHz, slice | slack >= 0 | +62.1 ps at sign-off, extracted, 5% OCV | [slice-signoff-pass](runs/slice-signoff-pass.rst) | 3ae16c7 |
| hold at FF, slice | slack >= 0 | +11.2 ps at sign-off | [slice-signoff-pass](runs/slice-signoff-pass.rst) | 3ae16c7 |
| setup at SS, 1.0 GHz, top | slack >= 0 | +62.8 ps at sign-off in `func`; -2.997 ns in `shift` (a reset bound) | [top-route-1](runs/top-route-1.rst) | b28f0b8 |
| hold at FF, top | slack >= 0 | +11.5 ps in `func`; -0.386 ns in `shift` | [top-route-1](runs/top-route-1.rst) | b28f0b8 |
| flat timing across both levels | slack >= 0 | not run yet | | |
| batch of 4,096 edges, 1,024 unique IDs | <= 5,400 cycles | 4,536 cycles (`bench_batch_cycles`) | [bench-first-pass](runs/bench-first-pass.rst) | ca3c165 |
| scatter rate | >= 3.5 keys a cycle | 4.0 (`bench_scatter_ids_per_cycle`) | [bench-first-pass](runs/bench-first-pass.rst) | ca3c165 |
| alarm to `throttle` | <= 3 cycles | 3 (`bench_max_alarm_cycles`) | [bench-first-pass](runs/bench-first-pass.rst) | ca3c165 |
| slice utilization | 53% | 54.2% of the core, routed | [slice-signoff-pass](runs/slice-signoff-pass.rst) | 3ae16c7 |
| channels between slices | <= 12 um | 11.88 um, routed | [top-route-1](runs/top-route-1.rst) | b28f0b8 |
| SLVT share | <= 32% of cells | slice 3.6%, top 7.9%, whole design 4.5% (routed, `make slvt-share`) | [slice-route-1](runs/slice-route-1.rst), [top-route-1](runs/top-route-1.rst) | 1858697, b28f0b8 |
| static IR drop in a slice | 1.0% of the 2.5% per rail | 0.57% | [slice-signoff-pass](runs/slice-signoff-pass.rst) | 3ae16c7 |
| static IR drop, top | 1.5% | 2.09% on VDD, 2.28% on VSS: missed | [top-route-1](runs/top-route-1.rst) | b28f0b8 |
| static IR drop at the sensor's pins, summed over both levels | 1.5%, 2.5% | not measured: the project's scripts for them are not written yet | | |
| size | about 115,000 cells | 4 x 22,205 slice cells + 25,859 top cells = 114,679, routed | slice and top runs | 3ae16c7, b28f0b8 |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 at the top | [bench-mutants](runs/bench-mutants.rst) | 88abc9f |
| sign-off | SIGNOFF PASS at both levels | `riu_slice` PASS; `riu` FAIL (gatesim, slack in `shift`, electrical, ir, record; drc not run; structure passes at 0f10a3f with the ignored AHB inputs allowed) | [slice-signoff-pass](runs/slice-signoff-pass.rst), [top-route-1](runs/top-route-1.rst) | 3ae16c7, b28f0b8 |

Timing through the memories rests on the kit's typical-only SRAM models with a 10% derate, so those
figures are estimates. The run table is [runs/index.rst](runs/index.rst).

## Open

- Top sign-off: gate-level runs stop at the first clock edge on a slice RTL assertion from a random start
  (the RTL bench passes), the shift-mode
  reset paths need constraints, one pin is 22 ps over its slew limit, IR drop is over 1.5%, DRC was not run.
- `throttle` is on the notch's west face, not its south face as the plan places it; the floorplan check
  fails that item.
- Flat timing across both levels, the skew and insertion-delay script, clock-pin slew by corner, the
  sensor keep-out after routing and the sensor pins' IR drop are not written yet.
- The relabel lanes stall on a set's spill flag even for a key found at home, so about 7 in 100,000 nominal
  batches may exceed 5,400 cycles (specification review P2, in the review table).
- One mutant survives that no input at the top's ports can show (run record bench-mutants).
- The locked limits plan 50,000 cells per slice and 30,000 at the top, against the statement of work's
  estimates of 25,000 and 15,000; the sign-off size bar uses the locked figures.
- The specification's floorplan figures predate the top's routed run (slice pitch 136.08 um, die 532.44 um
  wide, SRAM banks at y = 267.84 um).
- The sensor's interface flops are fenced into the control pocket, about 214 um north of the sensor's
  pins; timing meets, but the plan had them beside the sensor.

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
