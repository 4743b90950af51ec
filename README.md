# Gregale-RIU

Gregale-RIU is the subgraph reindex unit of a GNN training accelerator, in ASAP7 at 1.0 GHz. It takes a
sampled mini-batch of up to 4,096 edges with 30-bit global node IDs, deduplicates the IDs in four hardened
slice partitions, and returns the edges with 16-bit local IDs followed by the list of unique IDs. The top
level `riu` holds the hub (sampler ingress and a four-SRAM edge buffer), the spine (crossbar, reassembly
and outputs), the AHB-Lite control pocket and a sensor black box. Each `riu_slice` holds an ingress queue,
a four-bank ID buffer, a two-way dedup table with a 16-entry overflow store, two relabel lanes and the
unique list: 40 SRAM macros in all, about 115,000 cells.

## Release 2.0.1

Release 2.0.1 is release 2.0, the 1.2 GHz speed grade, with one design fault mended and three checks made
as strong as the project states. Both levels are signed off in two speed bins on one layout: under the
1.0 GHz limits (`riu_slice`, `riu`) and under the 1.2 GHz limits (`riu_slice_1g2`, `riu_1g2`)
([interface specification](doc/interface.rst), Speed bins; [implementation plan](doc/plan.rst), Release
2.0).

- Core register reads after two core data resets in quick succession returned the values from before
  both resets, since the one-bit epoch of the status transfer came back to its old value. The fabric now
  keeps its status copy stale from the cycle in which it sees the core data reset until the next word
  arrives, and the core sends a word after every core data reset ([plan](doc/plan.rst), Control, sensor
  and throttle). `make reset-pair` tests it in both bins.
- The scan shift runs on each level's final routed netlist, the one that the hand-off carries, and the
  integration notes' chain table comes from that shift.
- Flat timing fails on an unconstrained endpoint that `scripts/flat_timing_allow.txt` does not list with
  its reason. The only ones are the 25 AHB inputs that the slave ignores, in the functional mode.
- The top's slew ECO stage also mends the scan enable's and test mode's trees, which the functional
  constants had hidden from it.

Release 2.0.1 is commit **d3b6a09**, and it is **signed off by the sign-off command at both levels in
both bins**. `make release` on a clean checkout of that commit, in an empty build folder, built both
levels from the checkout to GDS, ran the four sign-offs under their release bars (no open item, figures
compared with `runs/signoff.csv`, each bin's slice before its top), then the project's own checks, the
hand-off views, and in each bin the IR drop over both levels, the clock trees, flat timing and the
comparison of the slice models with flat timing, and **passed every step** (2026-12-27 10:40 to 11:54 UTC,
[release-2.0.1](runs/release-2.0.1.rst)):

    SIGNOFF PASS riu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS riu_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS riu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS riu_1g2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    scan shift riu_slice: PASS (0 failed)                               (final routed netlist)
    scan shift riu: PASS (0 failed)                                     (final routed netlist)
    views check: every check passed
    flat timing: PASS, 6 sessions                                       (each bin)
    port comparison: PASS, every slice pin within 5 ps of flat timing   (each bin)
    make release: every step passed

A first `make release` of the same commit failed one step: the 1.2 GHz top sign-off's `mutants` check could
not start one bench run ("Text file busy", the sign-off command's own script) and its other 28 checks
passed. The release rests on the second run, started on a new clone. `lock` was not applicable in the
clean checkout, which has no lock folder beside it; it passed in the record runs before the release, in the
working tree. `tb/pending` is empty. Earlier releases are 2.0
(83f61e0, [release-2.0](runs/release-2.0.rst)), 1.1 (a9ae1e2, [release-1.1](runs/release-1.1.rst)),
1.0.1 (9438099) and 1.0 (d967582); the run table is [runs/index.rst](runs/index.rst).

![Routed top of release 2.0.1: four slices in the south leg, the hub with the edge buffer to the north, the notch at the northeast](runs/release_2_0_1_routed.png)

### Targets and results

All figures are from the release run of commit d3b6a09 ([release-2.0.1](runs/release-2.0.1.rst)).

| target | specification | 1.0 GHz bin | 1.2 GHz bin |
|---|---|---|---|
| setup, slice, SS | slack >= 0 | +191.1 ps at 1.0 ns | +24.1 ps at 0.833 ns |
| hold, slice, every corner | slack >= 0 | +8.3 ps (FF) | +8.3 ps (FF) |
| setup, top, `func` and `shift`, every corner | slack >= 0 | +115.2 ps | +31.5 ps (`uniq_ready` into `uniq_data[94]`) |
| hold, top | slack >= 0 | +12.4 ps (FF) | +12.4 ps (FF) |
| flat timing across both levels, every mode and corner | slack >= 0, no unconstrained endpoint but those listed | setup +111.0 ps, hold +11.9 ps; 25 listed endpoints | setup +5.6 ps, hold +11.9 ps; 25 listed endpoints |
| slew, capacitance, every corner and mode | 0.32 ns, the Liberty's loads | worst slew 0.2935 ns | the same layout |
| IR drop, top, `VDD` / `VSS` | 1.5% | 0.96% / 1.37% | 1.15% / 1.42% |
| IR drop, slice | 1.0% | 0.56% | 0.67% |
| IR drop summed, `VDD` / `VSS` | 2.5% per rail | 1.52% / 1.42% | 1.82% / 1.70% |
| IR drop at the sensor's pins, `VDD` / `VSS` | 1.5% | 0.72% / 1.37% | 0.72% / 1.42% |
| power at TT, slice / top | (no limit) | 44.8 / 230.6 mW | 53.4 / 274.7 mW |
| clock trees: top's port registers from their mean | 5% of the period | 25.0 ps (50 ps) | 25.0 ps (41.65 ps) |
| batch, scatter, alarm, release at `HOLD = 255` | 5,400 cycles, 3.5 keys, 3 cycles, 258 cycles | 4,536, 4, 3, 258 | 4,536, 4, 3, 258 (bench at 0.833 ns) |
| core register reads after two close core data resets | ERROR or a snapshot taken after the second | `make reset-pair`: 384 cases pass | 384 cases pass (at 0.833 ns, 9-cycle resets) |
| SLVT share | <= 32% | 11.31% of 115,744 cells (top 17.2%, slice 9.6%) | the same layout |
| slice utilization | 53% | 54.5% of the core by sign-off | the same layout |
| die area | `riu` <= 189,100 um2, `riu_slice` <= 22,140 um2 | 189,043 / 22,132 um2 | the same layout |
| slice models against flat timing | within 5 ps at every slice pin (review V3) | every pin, no allowance (largest 4.17 ps) | every pin, no allowance |
| coverage and mutants, top | 90% lines and branches; 85% of 30, 70% of 20 in control logic | 99.1% lines, 99.1% branches; 29 of 30, 20 of 20 | the same |
| scan shift, four-state reset, keep-out, floorplan, alarm latency | pass | the routed netlists shift through every chain (slice 2,104 and 2,105 flops; top 2,673 to 2,683, chain 8 231), the reset simulation, keep-out, floorplans (14 and 34 items) and the latency (3 and 258 cycles on the routed netlist) pass | the same layout |

Figures rest on the kit's typical-only SRAM models with a 10% derate, so timing through the memories is an
estimate.

| figure | release 2.0 (83f61e0), 1.0 / 1.2 GHz | release 2.0.1 (d3b6a09), 1.0 / 1.2 GHz |
|---|---|---|
| setup, top | +134.0 / +50.3 ps | +115.2 / +31.5 ps |
| hold, top | +3.3 ps | +12.4 ps |
| flat timing, setup | +107.0 / +5.6 ps | +111.0 / +5.6 ps |
| flat timing, hold | +4.3 ps | +11.9 ps |
| worst slew | 0.317 ns | 0.2935 ns |
| IR drop of the top at the sensor, `VSS` | 1.35% / 1.40% | 1.37% / 1.42% |
| power at TT, top | 230.5 / 274.6 mW | 230.6 / 274.7 mW |
| top cells, routed | 24,673 | 25,480 |
| SLVT share | 10.21% | 11.31% |

The slice's layout is release 2.0's: its sign-off figures equal release 2.0's rows of `runs/signoff.csv`.

### Coverage and mutants

| level | lines | branches | mutants, all | mutants, control logic | survivor |
|---|---|---|---|---|---|
| `riu_slice` | 98.8% | 98.7% | 29 of 30 | 20 of 20 | bit 5 of `unique_count`'s reset value (`rtl/riu_slice_control.sv`); it shows at no port of the top (review V8) |
| `riu` | 99.1% | 99.1% | 29 of 30 | 20 of 20 | a bit of the ingress queue's lane ranking (`rtl/riu_slice_ingress.sv`), which only a command with keys in one cycle would use; the slice port rule forbids that input ([bench-mutants](runs/bench-mutants.rst)) |

### Open

- The 1.2 GHz bin's margins are thin: flat setup +5.6 ps in a slice, and the top's `VSS` drop 1.42% at the
  sensor against 1.5%.
- The locked bench runs the 1.2 GHz clock ratio but resets with 8 cycles, one below that bin's minimum
  (review G7). `make reset-pair` resets with 9 cycles at 0.833 ns.
- The top counts the edge buffer's memories at the statement of work's figure on top of their Liberty
  power (review G8).
- `make reset-pair` simulates no metastability, so a gap of exactly two `clk` cycles is always seen by two
  edges; its resets start at a quarter or three quarters into a `clk` cycle, and eight `hclk` phases are a
  sample of the 1.2 GHz bin's phases, not all of them. Its mid-batch resets fall in scatter and dedup only.
- The stale flag rests on the reset's minimum length: a word launched before a reset must reach the fabric
  while the fabric still sees that reset. With the 1.2 GHz bin's 9 cycles and a 2 ns `hclk` this holds with
  0.67 ns to spare when both synchronizers take their extreme times ([plan](doc/plan.rst), Control, sensor
  and throttle); no simulation models metastability. A core data reset shorter than the minimum is outside
  the specification and is not covered.
- The kit's memories have typical views only (derated 10%) and no layout, so figures through them are
  estimates; the sensor's views are the project's stand-ins from the statement of work, to be replaced by
  the analog team's (integration notes, Sensor views).
- DRC is sampled: each sign-off run checks a draw of the die's 10 um windows (389 of 1,944 at the top);
  `make drc-seeds` draws others. Windows that no draw reached were not checked.
- The router's timer, which repair, the slew ECO stage, flat timing and the model comparison run in, counts a
  port budget from the other side of its reference register's arrival window than OpenSTA, which sign-off
  runs ([budget-timers](runs/budget-timers.rst)). A tile that times the block in another timer sees other
  port slacks; the integration notes, Port budgets, say so.
- The sign-off command's `mutants` check once failed to start a bench run with 12 jobs ("Text file busy" on
  the script that it had just written), which failed that release run; it is not the project's to mend,
  and a run again passed.
- The router's own extraction differs from sign-off's, so the slew ECO stage, the models, the hand-off
  SPEF and flat timing all extract with OpenROAD ([tools/README.rst](tools/README.rst)).

## Hand-off bundle


`make views` (a late step of `make signoff` and `make release`) writes the bundle to `build/handoff/` from
the routed databases of the run: for `riu` and `riu_slice` the GDS, abstract LEF, Liberty at SS, TT and FF,
final netlist, SPEF and the constraints of each mode and corner, in both bins (`func` at 1.0 GHz,
`func_1g2` at 1.2 GHz, and `shift`), the sensor's views as the block was built with them, a `MANIFEST`
naming the commit and a `SHA256SUMS` file. It then reads every view back and fails on any missing cell,
pin or arc. Nothing of the bundle is committed: it rebuilds from the release commit. The [integration
notes](doc/integration.rst) say how to place, power and time `riu` from it.

## Testing

The test command, which continuous integration runs, is:

    make test

It runs the reference model's and the project's checks' own tests (with the self-tests of the flat-timing
judge and of the judge of `make port-compare`), the directed tests at the slice's ports (legal traffic,
and a command with keys that must fail; the dedup cases of review rows M1 to M4, `make slice-dedup`, with
`make slice-dedup-selftest` showing each case fail on a copy of the RTL with that row's fix reverted), the
top-level bench's `route_full` run of review row M6 (`make route-full`, with `make route-full-selftest` on
copies of the RTL with a smaller and a larger route store), the slice bench checks of review V7 on one-line
broken copies of the RTL (`make slice-broken-selftest`), an assertion made to fail after the reset in a
four-state run of the bench (`make four-state-bench-selftest`, review V4), the alarm latency bench on the
RTL and on a copy whose `throttle` ignores the hold (`make alarm-latency-selftest`), two core data resets
in quick succession with the core registers read from the second release on, in both bins (`make
reset-pair`, with `make reset-pair-selftest` on copies of the RTL without the stale flag of the status copy
or without the resend after a reset), the cycle tie, the
check that the integration notes' slice port budget table matches the slice's constraints of both bins,
the locked bench at both levels in both bins (the 1.2 GHz configurations simulate `clk` at 0.833 ns), with
coverage and mutants at the top, the slice's flow through placement to the 1.2 GHz constraints with its
placement gate, the floorplan and scan check and the equivalence of the placed slice with the RTL, and the
early sign-off of both levels. `make model` runs the Murphi models (outside continuous integration). `make
cycle-tie` runs the bench's nominal batches, the overflow run and the workload in the simulator and fails
unless the reference model's cycle model gives each batch's `BATCH_CYCLES` exactly; `make
cycle-tie-selftest` shows that it fails on a model one cycle off.

`make signoff` (outside continuous integration) builds both levels from the checkout to GDS, closed to the
constraints of `LAYOUT_BIN` (1g2 by default), the top's slew ECO stage included, and runs the sign-off
command on the same files in each bin, the slice before the top: `riu_slice`, `riu_slice_1g2`, `riu` and
`riu_1g2`. Then come the project's own checks: scan shift through every chain of both levels' final routed
netlists, with the integration notes' chain table from the top's shift (`make scan-chain-table`), the
four-state reset simulation, the alarm latency on the top's routed netlist (`make alarm-latency`: rise 3,
fall 3 and 258 at `HOLD` 0 and 255), the SLVT share, the floorplan of both levels and the sensor keep-out;
`make views` and its checks; and in each bin (`CHECK_BIN=1g0` or `1g2`) IR drop over both levels and at the
sensor (`make check-ir`), the clock trees with the port registers' band of 5% of the period (`make
check-clock-tree`), flat timing across both levels in every mode and corner on the bundle's SPEFs (`make
flat-timing`, which also fails on an unconstrained endpoint that `scripts/flat_timing_allow.txt` does not
list with its reason) and the comparison of the slice models with flat timing (`make port-compare`). It fails
unless every step passes. `make release` runs the same steps with the sign-off command's release bars
(`--release`), under which an item of the pending list fails too; a bin named in `OPEN_BINS`, whose misses
stand in `tb/pending`, runs without the release bars and is reported as open, never as passed.

`make drc-seeds DRC_SEEDS="11 12 13 14"` runs the sign-off DRC of both levels again on other draws of
windows, one run for each seed (`DRC_SEED_LEVELS` picks the levels), and writes `build/drc_seeds/summary.md`.
`make drc-seeds-selftest` shows that the table fails on a damaged copy of a run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level
is signed off. Synthesis, layout, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD for pictures and for the extraction
of the slew ECO stage, the Liberty models and the hand-off SPEF, KLayout's Python module for the top's GDS merge
and the GDS checks, Verilator, Python 3 with pytest, and rumur for the Murphi models.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with the memory, clock-gate and synchronizer wrappers |
| `views/` | the sensor's LEF, Liberty and model; the project's simulation models of the kit's memories |
| `tb/`, `tests/cases/` | the self-checking testbench, the white-box checks, the pending list (`tb/pending`) and the test inputs that the project writes |
| `model/` | the Python reference model and the Murphi models |
| `doc/` | the plan (the specification), the interface specification, integration notes and the review table |
| `sdc/` | constraints by level and mode |
| `flow/` | the flow's settings and the floorplan, macro, pin, grid, scan and report scripts |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks of the targets that sign-off does not measure |
| `signoff/`, `designs/` | sign-off configurations of both levels in both bins, the locked limits, and the design files of each bin |
| `runs/` | run records and pictures |
