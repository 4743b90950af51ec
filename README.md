# Gregale-RIU

Gregale-RIU is the subgraph reindex unit of a GNN training accelerator, in ASAP7 at 1.0 GHz. It takes a
sampled mini-batch of up to 4,096 edges with 30-bit global node IDs, deduplicates the IDs in four hardened
slice partitions, and returns the edges with 16-bit local IDs followed by the list of unique IDs. The top
level `riu` holds the hub (sampler ingress and a four-SRAM edge buffer), the spine (crossbar, reassembly
and outputs), the AHB-Lite control pocket and a sensor black box. Each `riu_slice` holds an ingress queue,
a four-bank ID buffer, a two-way dedup table with a 16-entry overflow store, two relabel lanes and the
unique list: 40 SRAM macros in all, about 115,000 cells.

## Release 2.0: a 1.2 GHz speed grade

Release 2.0 closes both levels at a core period of 0.833 ns, in the same outlines, and signs the same files
off in two speed bins: under the 1.0 GHz limits (`riu_slice`, `riu`) and under the 1.2 GHz limits
(`riu_slice_1g2`, `riu_1g2`) ([implementation plan](doc/plan.rst), Release 2.0; [interface
specification](doc/interface.rst), Speed bins). Release 1.1's throttle hold is in `rtl/` and `tb/`, and the
ECO stage has left the build; release 1.1 is rebuilt by `make release` at its own commit, a9ae1e2.

Release 2.0 is commit **83f61e0**, and it is **signed off by the sign-off command at both levels in both
bins**. `make release` on a clean checkout of that commit, in an empty build folder, built both levels from
the checkout to GDS, ran the four sign-offs under their release bars (no open item, figures compared with
`runs/signoff.csv`; each bin's slice before its top), then the project's own checks, the hand-off views, and
in each bin the IR drop over both levels, the clock trees, flat timing and the comparison of the slice
models with flat timing, and **passed every step** (2026-12-26 23:29 to 2026-12-27 02:21 UTC,
[release-2.0](runs/release-2.0.rst)):

    SIGNOFF PASS riu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS riu_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS riu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS riu_1g2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    views check: every check passed
    port comparison: PASS, every slice pin within 5 ps of flat timing   (each bin)
    flat timing: PASS, 6 sessions                                       (each bin)
    make release: every step passed

`lock` was not applicable in the clean checkout, which has no lock folder beside it; it passed in the record
runs before the release, in the working tree. `tb/pending` is empty. The release before it is release 1.1,
commit a9ae1e2 ([release-1.1](runs/release-1.1.rst)).

The layout is that of attempt 15 ([grade-attempt-15](runs/grade-attempt-15.rst)); the attempts before it are
in the run table ([runs/index.rst](runs/index.rst), attempts 1 to 15). Attempt 10's two misses in the 1.2 GHz
bin were cured by three changes: the top's M7 straps go in VDD/VSS pairs astride every slice's middle, since
sign-off's drop analysis draws a slice's current from the middle of its M6 pins (VDD 1.70% to 1.15%); hold
repair is kept off the data nets behind `uniq_ready` and `edge_ready`, where two hold buffers had cost 52 ps;
and the sampler link's count takes `smp_valid` as a select, not as the borrow of a subtraction.

![Routed top of release 2.0: four slices in the south leg, the hub with the edge buffer to the north, the notch at the northeast](runs/grade_attempt15_routed.png)

### Targets and results of release 2.0

All figures are from the release run of commit 83f61e0.

| target | specification | 1.0 GHz bin | 1.2 GHz bin |
|---|---|---|---|
| setup, slice, SS | slack >= 0 | +191.1 ps at 1.0 ns | +24.1 ps at 0.833 ns |
| hold, slice, every corner | slack >= 0 | +8.3 ps (FF) | +8.3 ps (FF) |
| setup, top, `func` and `shift`, every corner | slack >= 0 | +134.0 ps | +50.3 ps |
| hold, top | slack >= 0 | +3.3 ps (FF) | +3.3 ps (FF) |
| flat timing across both levels, every mode and corner | slack >= 0 | setup +107.0 ps, hold +4.3 ps | setup +5.6 ps, hold +4.3 ps |
| IR drop, top, `VDD` / `VSS` | 1.5% | 0.96% / 1.35% | 1.15% / 1.40% |
| IR drop, slice | 1.0% | 0.56% | 0.67% |
| IR drop summed, `VDD` / `VSS` | 2.5% per rail | 1.52% / 1.42% | 1.82% / 1.70% |
| IR drop at the sensor's pins, `VDD` / `VSS` | 1.5% | 0.72% / 1.35% | 0.72% / 1.40% |
| power at TT, slice / top | (no limit) | 44.8 / 230.5 mW | 53.4 / 274.6 mW |
| clock trees: top's port registers from their mean | 5% of the period | 18.1 ps (50 ps) | 18.1 ps (41.7 ps) |
| batch, scatter, alarm, release at `HOLD = 255` | 5,400 cycles, 3.5 keys, 3 cycles, 258 cycles | 4,536, 4, 3, 258 | 4,536, 4, 3, 258 (bench at 0.833 ns) |
| SLVT share | <= 32% | 10.21% of 114,937 cells (top 12.3%, slice 9.6%) | the same layout |
| slice utilization | 53% | 54.5% of the core by sign-off (54.3% at release 1.1) | the same layout |
| die area | `riu` <= 189,100 um2, `riu_slice` <= 22,140 um2 | 189,043 / 22,132 um2 | the same layout |
| slice models against flat timing | within 5 ps at every slice pin (review V3) | every pin, no allowance (largest 4.19 ps) | every pin, no allowance |
| scan, four-state reset, keep-out, floorplan, alarm latency | pass | scan shift through every chain of both levels, the reset simulation, keep-out, floorplans (14 and 34 items) and the latency (3 and 258 cycles on the routed netlist) pass | the same layout |

Figures rest on the kit's typical-only SRAM models with a 10% derate, so timing through the memories is an
estimate.

| figure | release 1.1 (a9ae1e2) | release 2.0 (83f61e0), 1.0 GHz | release 2.0, 1.2 GHz |
|---|---|---|---|
| setup / hold, slice | +43.2 / +7.1 ps | +191.1 / +8.3 ps | +24.1 / +8.3 ps |
| setup / hold, top | +51.3 / +11.5 ps | +134.0 / +3.3 ps | +50.3 / +3.3 ps |
| flat timing, setup / hold | +10.2 / +11.6 ps | +107.0 / +4.3 ps | +5.6 / +4.3 ps |
| IR drop summed, `VDD` / `VSS` | 1.98% / 1.79% | 1.52% / 1.42% | 1.82% / 1.70% |
| power at TT, top | 229.4 mW | 230.5 mW | 274.6 mW |
| cells | 114,269 | 114,937 | the same |
| SLVT share | 4.41% | 10.21% | the same |

### Open in release 2.0

- The top's hold margin in both bins is 3.3 ps at FF (flat timing 4.3 ps), on `uniq_ready`'s own minimum
  path into the unique list's output register: the ready's data nets are left out of hold repair, and the
  repair could not reach its 15 ps margin on the ready's fan-out without costing that path's setup.
- The 1.2 GHz bin's margins are thin: flat setup +5.6 ps in a slice, the top's `VSS` drop 1.40% at the sensor
  against 1.5%, and the worst slew 0.317 ns against 0.32 ns at SS.
- The bench runs the 1.2 GHz clock ratio but resets with 8 cycles, one below that bin's minimum (review G7).
- The top counts the edge buffer's memories at the statement of work's figure on top of their Liberty
  power (review G8).

The sections below describe release 1.1, the release before.

## Release 1.1

Release 1.1 adds a programmable throttle hold: once raised, `throttle` stays high for `HOLD` cycles
(`THROTTLE_MASK[15:8]`) after the sensor's alarm falls, so that an alarm that hovers at its threshold does
not toggle it ([interface specification](doc/interface.rst), Throttle hold). The change was made as a
functional ECO on the routed top of release 1.0.1. The slices are untouched, and `rtl/`, `tb/` and the
layout scripts stay at release 1.0.1, so that make rebuilds the database that the ECO starts from. The RTL
and bench changes are patches in `eco/`, and the ECO stage (`make eco1-top`) edits the routed top by script:
180 cells added, none moved ([eco1-throttle-hold](runs/eco1-throttle-hold.rst)).

Release 1.1 is **signed off by the sign-off command at all three levels**: the slice, the release-1.0.1 top
that the ECO starts from, and the ECO's top, `riu_eco1`. `make release` on a clean checkout of commit
a9ae1e2, in an empty build folder, built every level from the checkout to GDS, ran the ECO stage, ran the
sign-off command on each level under its release bars (no open item, figures compared with
`runs/signoff.csv`), then the project's own checks on the ECO's top, its hand-off views, flat timing and the
comparison of the slice models with flat timing, and **passed every step** (2026-12-26, 13:15 to 15:11
UTC, [release-1.1](runs/release-1.1.rst)):

    SIGNOFF PASS riu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS riu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS riu_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    alarm latency on build/riu_eco1/results/6_final.v: PASS
    kept LEF: PASS, riu/riu.lef equals build/riu/views_final/riu.lef
    views check: every check passed
    port comparison: PASS, every slice pin within 5 ps of flat timing but 2 pin checks allowed with their cause
    make release: every step passed

`lock` was not applicable in the clean checkout, which has no lock folder beside it; it passed in the
record runs before the release, in the working tree.

The pending list `signoff/pending` is empty. The release before it is release 1.0.1, commit 9438099
([release-1.0.1](runs/release-1.0.1.rst)); its routed top is the ECO's start, and it stays buildable from
that commit.

![Routed top level: four slices in the south leg, the hub with the edge buffer to the north, the notch at the northeast](runs/riu_routed.png)

The picture is release 1.0.1's routed top; the ECO's 180 cells (pictures in its run record) do not show at
this scale.

### Targets and results

Every figure below is from the release run, `make release` on a clean checkout of commit a9ae1e2
([release-1.1](runs/release-1.1.rst)), and is of the ECO's top where the top is meant, unless the row names
another run.

| target | specification | measured at release 1.1 | run | commit |
|---|---|---|---|---|
| setup at SS, 1.0 GHz, slice | slack >= 0 | +43.2 ps at sign-off, extracted, 5% OCV | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| hold, slice, every corner | slack >= 0 | +7.1 ps (FF) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| setup, top, `func` and `shift`, every corner | slack >= 0 | +51.3 ps (`func`, SS); release 1.0.1's top, which the ECO starts from, +53.1 ps | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| hold, top, `func` and `shift`, every corner | slack >= 0 | +11.5 ps (FF); release 1.0.1's top +12.6 ps | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| flat timing across both levels, every mode and corner | slack >= 0 | setup +10.2 ps, hold +11.6 ps (`make eco1-flat-timing`, on the hand-off SPEFs); the worst setup figure is an output budget, where sign-off's worst output, `edge_valid`, has +73.0 ps, since the router's timer counts output budgets from the reference register more tightly than sign-off's ([budget-timers](runs/budget-timers.rst)) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| slice models against flat timing | within 5 ps at every slice pin (review V3) | every slice pin within 5 ps at SS and FF in both modes but `u_slice2/resp_id[1]`, setup at FF, 5.3 ps optimistic, allowed with its cause (`make eco1-port-compare`) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| batch of 4,096 edges, 1,024 unique IDs | <= 5,400 cycles | 4,536 cycles (`bench_batch_cycles`) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| scatter rate | >= 3.5 keys a cycle | 4.0 (`bench_scatter_ids_per_cycle`) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| alarm to `throttle`, rise, and fall at `HOLD = 0` | <= 3 cycles | 3 on the RTL and on the routed netlist (`bench_alarm_cycles`, `gatesim`, `make alarm-latency`) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| `throttle` release at `HOLD = 255` | exactly 258 cycles | 258 on the RTL and on the routed netlist (`bench_throttle_release_cycles`, `make alarm-latency`) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| ECO: cells added, cells moved | at most 300, 0 | 180, 0 (`cells_added`, `cells_moved`); 0 removed or resized, 506 nets routed again | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| ECO: frozen ports, pins, pin order, outline, placement | unchanged since release 1.0.1's routed top | 0 changes in each (`frozen`, no exception) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| die area | `riu` <= 189,100 um2, `riu_slice` <= 22,140 um2 | 189,043 um2 (532.44 x 355.05 um L), 22,132 um2 (124.2 x 178.2 um) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| GDS inside the outline, each cell once, LEF as release 1.0.1's | (review V1, V2; ECO) | 0 shapes past the outline or in the notch, 0 cells with shapes twice, the top's LEF equal to release 1.0.1's (`make eco1-views`) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| slice utilization | 53% | 52.7% of the die (cells, taps and memories), routed | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| channels between slices | <= 12 um | 11.88 um, routed | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| SLVT share | <= 32% of cells | 4.41% of 114,269 cells (slice 4.1%, top 5.6%) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| static IR drop in a slice | 1.0% of the 2.5% per rail | 0.56% | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| static IR drop, top to the slices' pins | 1.5% | 1.42% on `VDD`, 1.26% on `VSS` | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| IR drop summed over both levels | 2.5% per rail | 1.98% on `VDD`, 1.79% on `VSS` (`make eco1-check-ir`) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| IR drop at the sensor's supply pins | 1.5% | 0.49% on `VDD`, 1.07% on `VSS` (`make eco1-check-ir`) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| sensor keep-out | no cell within 4 um, no M1 to M5 wire over it | met (`make eco1-check-sensor-keepout`) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| clock trees | slice 175 +- 25 ps at SS, port registers within 50 ps of their mean, top balanced to the slices | slice 155.9 to 175.8 ps at SS; top port registers within 16.0 ps of their mean; balance within 42.8 ps (`make eco1-check-clock-tree`) | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| DRC and LVS | no class of error beyond a stock block's | 0 judged markers on every draw; the ECO's top: one draw of 389 windows, every window with a new cell among them; release 1.0.1's layouts: 76.9% of the slice's windows and 75.9% of the top's; LVS traced clean | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| size | about 115,000 cells | 4 x 22,451 slice cells + 24,465 top cells = 114,269, routed | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| power | (no limit) | 229.4 mW at TT, estimate | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 in control logic | slice: 98.8% lines, 98.7% branches, 29 of 30, 20 of 20; ECO's top: 99.1%, 98.8%, 29 of 30, 20 of 20 | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |
| sign-off | SIGNOFF PASS at every level | `riu_slice` PASS (28 checks), `riu` PASS (29 checks), `riu_eco1` PASS (30 checks), release bars; `lock` not applicable in the clean checkout, which has no lock folder beside it | [release-1.1](runs/release-1.1.rst) | a9ae1e2 |

Timing through the memories rests on the kit's typical-only SRAM models with a 10% derate, so those
figures are estimates. The run table is [runs/index.rst](runs/index.rst).

### Against release 1.0.1

| figure | release 1.0.1 (9438099) | release 1.1 (a9ae1e2) |
|---|---|---|
| setup, slice (SS) / hold, slice (FF) | +43.2 / +7.1 ps | +43.2 / +7.1 ps |
| setup, top (`func`, SS) / hold, top (FF) | +53.1 / +12.6 ps | +51.3 / +11.5 ps (ECO's top) |
| flat timing, setup / hold | +15.0 / +12.6 ps | +10.2 / +11.6 ps |
| IR drop summed over both levels, `VDD` / `VSS` | 1.98% / 1.79% | 1.98% / 1.79% |
| IR drop at the sensor's pins, `VDD` / `VSS` | 0.49% / 1.07% | 0.49% / 1.07% |
| cells (4 slices and the top) | 114,089 | 114,269 |
| SLVT share | 4.42% | 4.41% |
| power at TT | 229.3 mW | 229.4 mW |
| `throttle` release at `HOLD = 255` | (no `HOLD`) | 258 cycles |
| ECO: cells added / removed / resized / moved, nets routed again |  | 180 / 0 / 0 / 0, 506 |
| ECO: frozen ports, pins, pin order, outline, placement |  | 0 changes each |

### Closed in this release

Each item is a row of the [design review](doc/design_review.rst), T1 to T15, in its review of release 1.1.
The plan's own review gave T1 to T5, and a reviewer with no part in the change gave T6 to T15, each with
its failing case, before the ECO's sign-off.

- T1, T7 to T9: the specification gives `throttle` at every edge of each case of the hold: a return of the
  alarm within `HOLD` cycles leaves no gap and a later one exactly the cycles in between, `MASK` set during
  a hold ends it after edge `m + 1` or `m + 2` by the captured alarm, and a `HOLD` write that meets the
  alarm's fall takes the old or the new value, never a mix. The bench's `throttle_hold` and
  `throttle_random` runs check each case against the reference model, and fail on six broken copies of the
  RTL.
- T2, T3, T11: the ECO has its own sign-off configuration, `signoff/riu_eco1.toml`, with its own design
  file naming the patched copies, the unread-input list without `hwdata[14]` and `hwdata[15]`, and a frozen
  table with no exception.
- T4: each new flop is clocked from the nearest leaf net of its clock that reaches the port through buffers
  and inverters only; sign-off's equivalence proves every register's clock and enable.
- T5: the bench's bound on `throttle` after the alarm is 6 + `HOLD`, and the release delay at `HOLD = 255`
  is 258 cycles, on the RTL, on both netlists and in `make alarm-latency` on the routed netlist.
- T6: the hold count is cleared by the core control reset; the four-state reset simulation of the patched
  design has no unknown control output.
- T10, T14, T15: the reset tables and chain lengths follow the change; the new flops go into chains 4 and 8
  ahead of flops that are not synchronizer stages, and the new held-word flops keep the `held_data` names
  that the crossing's constraints name.
- T12, T13: the new cells by the mask stage are spaced 4 sites apart and the wires to them driven by
  `BUFx12f`; the router still moved wires of 266 other nets to reach the new pins (Open, below). The new
  sinks cost the worst hold path at FF 1.1 ps.

### Coverage and mutants

| level | lines | branches | mutants, all | mutants, control logic | survivor |
|---|---|---|---|---|---|
| `riu_slice` (slice's own draw) | 98.8% | 98.7% | 29 of 30 | 20 of 20 | 6: bit 5 of `unique_count`'s reset value (`rtl/riu_slice_control.sv`); it shows at no port of the top (review V8) |
| `riu` (top's draw, release-1.0.1 RTL) | 99.1% | 98.8% | 29 of 30 | 20 of 20 | a bit of the ingress queue's lane ranking (`rtl/riu_slice_ingress.sv`), which only a command with keys in one cycle would use; the slice port rule forbids that input ([bench-mutants](runs/bench-mutants.rst)) |
| `riu_eco1` (the patched RTL) | 99.1% | 98.8% | 29 of 30 | 20 of 20 | the same bit of the ingress queue's lane ranking |

### Open

- The far end of the ECO's valid strobe, which runs about 200 um from the control pocket to the mask stage
  through a channel without rows, has 317 ps of slew at SS against the limit of 320 ps. The stage gives the
  wire no layer of its own; M6 and M7 would leave more margin.
- Detailed routing of the ECO moved wires of 266 nets that the ECO did not touch, near the mask stage and in
  the pocket, to reach the new pins; the stage routes only the new and changed nets, but the router may
  move sound wires to make way. Sign-off counts them in `nets_rerouted` (506). The ECO's DRC draw checked
  every window with a new cell and 73 of the 89 windows that such wires pass through.
- The ECO stage sizes its new cells in its script (the drivers of the wires to the mask stage, after the
  first trial's slew misses); it has no step that repairs timing by itself, since no new path missed.
- The bench knows the edge at which a settings transfer reaches the core only relative to a reference
  write, and a `HOLD` whose bits arrive apart is caught by the directed test alone, not by the random one.
- DRC is sampled: all draws on release 1.0.1's layouts together checked 76.9% of the slice's 10 um windows
  (42 draws) and 75.9% of the top's (11 draws), which meets the 75% that the review of release 1.0 asked for
  (review V6). The ECO's top had one draw, 389 of its 1,944 windows. Windows that no draw reached were not
  checked.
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
- The top's slew ECO stage only upsizes the drivers of nets over the slew limit. In one trial layout
  during release 1.0.1's work a pin stayed over the limit behind an inverter of the largest size, and the
  stage failed, as it must; it has no step that splits such a net.
- The router's own extraction differs from sign-off's, so the slew ECO stage, the models, the hand-off SPEF and
  flat timing all extract with OpenROAD ([tools/README.rst](tools/README.rst)).
- The router's timer, which repair, the slew ECO stage, flat timing and the model comparison run in, counts a
  port budget from the other side of its reference register's arrival window than OpenSTA, which sign-off
  runs: on the three tightest outputs it reads setup 18 to 35 ps and hold 18 to 56 ps tighter
  ([budget-timers](runs/budget-timers.rst)). A tile that times the block in another timer sees other
  port slacks; the integration notes, Port budgets, say so.

### Hand-off bundle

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
