# PROJECT'S OWN VERIFICATION
# A scan shift through every chain of the routed netlists, a four-state simulation of the RTL in
# which no control output is unknown after reset, and the SLVT share of the layouts. Each target
# has a self-test on a bad input that must fail. Runs are pinned to cores of their own, away from
# the layout runs. Include this file after the level fragments and tools/tools.mk.
include tools/four_state.mk

VERIFY         := $(BUILD)/verify
VERIFY_CPUS    ?= 8-11
VERIFY_THREADS ?= 4
VERIFY_PINNED   = taskset -c $(VERIFY_CPUS)
VERILATOR      ?= verilator
YOSYS          ?= yosys

.PHONY: verify verify-selftest scan-shift-slice scan-shift-slice-selftest scan-shift-top \
  scan-shift-top-selftest scan-chain-table four-state four-state-selftest four-state-bench-selftest slice-ports \
  slice-dedup slice-dedup-selftest route-full route-full-selftest slice-broken-selftest slvt-share slvt-share-selftest

verify: scan-shift-slice scan-shift-top four-state slvt-share
verify-selftest: scan-shift-slice-selftest scan-shift-top-selftest four-state-selftest four-state-bench-selftest \
  slvt-share-selftest

# SCAN SHIFT
# The final routed netlist of each level, the one that the hand-off carries, shifts a pseudo-random
# pattern of the chain length and 16 bits more through every chain at 10 ns, with scan_en and
# test_mode high. The stages after placement add clock, hold and slew cells, so the placed netlist
# would not stand for it. The length of each
# chain comes from the stitch report and must equal the one traced in the netlist; the scan flops
# have only QN, so a chain inverts when it has an odd number of flops and inverters. Cells are the
# kit's Liberty functions at TT, and the memories the project's models.
SCAN_SLICE_DB    ?= $(SLICE_RESULTS)/6_final.odb
SCAN_SLICE_LOG   ?= $(SLICE_BUILD)/orfs/logs/asap7/riu_slice/base/3_3_place_gp.log
SCAN_TOP_DB      ?= $(RIU_RESULTS)/6_final.odb
SCAN_TOP_LOG     ?= $(RIU_ORFS)/logs/asap7/riu/base/3_3_place_gp.log
SCAN_SLICE_DIR   := $(VERIFY)/scan_slice
SCAN_TOP_DIR     := $(VERIFY)/scan_top
SCAN_SLICE_NET    = $(SCAN_SLICE_DIR)/$(notdir $(basename $(SCAN_SLICE_DB))).v
SCAN_TOP_NET      = $(SCAN_TOP_DIR)/$(notdir $(basename $(SCAN_TOP_DB))).v
SCAN_SEED        ?= 1
SCAN_MODELS      := $(wildcard views/models/*.sv) views/riu_sensor/riu_sensor_stim.sv \
  views/riu_sensor/riu_sensor_model.sv

SCAN_SHIFT = $(VERIFY_PINNED) python3 scripts/scan_shift/scan_shift.py
SCAN_OPTIONS = --liberty $(call asap7_libs,TT) $(foreach model,$(SCAN_MODELS),--model $(model)) \
  --verilator '$(VERILATOR)' --yosys '$(YOSYS)' --threads $(VERIFY_THREADS) --seed $(SCAN_SEED)

# Each netlist is written from its database, named after it, in a session pinned like the rest
$(SCAN_SLICE_NET): $(SCAN_SLICE_DB)
	$(call scan_netlist,$<,$@)

$(SCAN_TOP_NET): $(SCAN_TOP_DB)
	$(call scan_netlist,$<,$@)

$(SCAN_SLICE_NET) $(SCAN_TOP_NET): TOOL_CPUS = $(VERIFY_CPUS)
$(SCAN_SLICE_NET) $(SCAN_TOP_NET): TOOL_THREADS = $(VERIFY_THREADS)

# $(call scan_netlist,DATABASE,NETLIST)
define scan_netlist
@mkdir -p $(dir $(2))
@echo "scan shift: netlist of $(1)"
@SCAN_DB=$(1) SCAN_NETLIST=$(2) $(LAYOUT_SCRIPT) scripts/scan_shift/netlist.tcl > $(basename $(2)).log 2>&1 \
  || { cat $(basename $(2)).log; exit 1; }
endef

scan-shift-slice: $(SCAN_SLICE_NET)
	$(SCAN_SHIFT) run --netlist $< --top riu_slice --report $(SCAN_SLICE_LOG) $(SCAN_OPTIONS) \
	  --work $(SCAN_SLICE_DIR)/run_$(notdir $(basename $(SCAN_SLICE_DB)))

# A copy with two connections of chain 0 swapped and an SI of chain 1 tied low must fail
scan-shift-slice-selftest: $(SCAN_SLICE_NET)
	$(SCAN_SHIFT) selftest --netlist $< --top riu_slice --report $(SCAN_SLICE_LOG) $(SCAN_OPTIONS) \
	  --work $(SCAN_SLICE_DIR)/selftest_$(notdir $(basename $(SCAN_SLICE_DB)))

# The top's netlist with the slice's in each of its four copies. Only the cells that act in shift
# are simulated (the shift cone), since the whole of both would take several minutes to build.
scan-shift-top: $(SCAN_TOP_NET) $(SCAN_SLICE_NET)
	$(SCAN_SHIFT) run --prune --netlist $< --block $(SCAN_SLICE_NET) --top riu \
	  --report $(SCAN_TOP_LOG) $(SCAN_OPTIONS) --work $(SCAN_TOP_DIR)/run_$(notdir $(basename $(SCAN_TOP_DB)))

scan-shift-top-selftest: $(SCAN_TOP_NET) $(SCAN_SLICE_NET)
	$(SCAN_SHIFT) selftest --prune --netlist $< --block $(SCAN_SLICE_NET) --top riu \
	  --report $(SCAN_TOP_LOG) $(SCAN_OPTIONS) --work $(SCAN_TOP_DIR)/selftest_$(notdir $(basename $(SCAN_TOP_DB)))

# The integration notes' chain table, from the last shift of the top's netlist
scan-chain-table:
	python3 scripts/scan_shift/chain_table.py $(SCAN_TOP_DIR)/run_$(notdir $(basename $(SCAN_TOP_DB)))/result.json

# FOUR-STATE SIMULATION
# The whole design's RTL from an unknown state, both clocks running and both resets held for their
# minimum lengths; every control output must be 0 or 1 from 4 cycles after the release, for 200
# idle cycles and through one short batch. The sensor and memories run on their models, and the
# kit cells behind the reset bypass and clock-gate wrappers on the kit's own models.
# FOUR_STATE_DESIGN names another design description, such as the ECO's patched copy (with FOUR_STATE
# for its folder).
FOUR_STATE       := $(VERIFY)/four_state
FOUR_STATE_SEED  ?= 1
FOUR_STATE_DESIGN ?= designs/riu.json
FOUR_STATE_LIST   = python3 scripts/four_state/file_list.py --design $(FOUR_STATE_DESIGN) \
  --model views/riu_sensor/riu_sensor_stim.sv --model views/riu_sensor/riu_sensor_model.sv \
  $(foreach model,$(wildcard views/models/*.sv),--model $(model)) \
  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --bench scripts/four_state/four_state_tb.sv

# A variant fails the self-test unless the simulator ends with an error on an unknown control output
# $(call four_state_must_fail,NAME,FILE_LIST,PARAMETERS)
define four_state_must_fail
$(call four_state,$(2),four_state_tb,$(FOUR_STATE_SEED),$(3)) > $(FOUR_STATE)/$(1).log 2>&1; \
status=$$?; grep -h 'four-state: .* at .* ns' $(FOUR_STATE)/$(1).log | head -3; \
if [ $$status -ne 0 ] && grep -q 'unknown control output values' $(FOUR_STATE)/$(1).log; then \
  echo "four-state self-test $(1): PASS, the variant fails (exit $$status)"; \
else \
  echo "four-state self-test $(1): FAIL, exit $$status without an unknown control output"; exit 1; \
fi
endef

four-state:
	mkdir -p $(FOUR_STATE)
	$(FOUR_STATE_LIST) --out $(FOUR_STATE)/files.f
	$(call four_state,$(FOUR_STATE)/files.f,four_state_tb,$(FOUR_STATE_SEED),) > $(FOUR_STATE)/run.log 2>&1; \
	status=$$?; grep -h '^four-state\|ERROR' $(FOUR_STATE)/run.log | head -40; \
	echo "four-state: exit $$status, log $(FOUR_STATE)/run.log"; test $$status -eq 0

# Two variants must fail: the bench checking from the first cycle, before the resets have acted,
# and a scratch copy of the RTL whose edge output register keeps edge_last through reset
four-state-selftest:
	mkdir -p $(FOUR_STATE)/scratch
	$(FOUR_STATE_LIST) --out $(FOUR_STATE)/files.f
	$(call four_state_must_fail,early,$(FOUR_STATE)/files.f,EARLY_CHECK=1)
	$(FOUR_STATE_LIST) --out $(FOUR_STATE)/files_no_reset.f --scratch $(FOUR_STATE)/scratch \
	  --remove-reset rtl/riu_spine_reassembly.sv "edge_last <= 1'b0;"
	$(call four_state_must_fail,no_reset,$(FOUR_STATE)/files_no_reset.f,)

# ASSERTIONS OF THE FOUR-STATE BENCH
# The assertions hold off while their reset or their arming is unknown, so the top-level bench reports
# nothing before the reset ends (make route-full fails on any report). A scratch copy of the RTL in which
# the dedup's bound on listed keys is tightened to one key must make the bench's small_odd test exit
# non-zero with that assertion's reports, every one after the reset, and no other report.
FOUR_STATE_BENCH      := $(VERIFY)/four_state_bench
FOUR_STATE_BENCH_LIST  = python3 scripts/four_state/file_list.py --design designs/riu.json \
  --model views/riu_sensor/riu_sensor_stim.sv --model views/riu_sensor/riu_sensor_model.sv \
  $(foreach model,$(wildcard views/models/*.sv),--model $(model)) \
  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --bench tb/riu_tb_pkg.sv --bench tb/riu_tb.sv
FOUR_STATE_BENCH_TEST = python3 scripts/four_state/assertion_selftest.py

four-state-bench-selftest:
	mkdir -p $(FOUR_STATE_BENCH)
	$(FOUR_STATE_BENCH_LIST) --out $(FOUR_STATE_BENCH)/files.f
	$(FOUR_STATE_BENCH_TEST) build --files $(FOUR_STATE_BENCH)/files.f --dir $(FOUR_STATE_BENCH)/scratch
	$(call bench_sim,$(FOUR_STATE_BENCH)/scratch/files.f,$(FOUR_STATE_BENCH)/scratch/cache,+test=small_odd) \
	  > $(FOUR_STATE_BENCH)/scratch/run.log 2>&1; \
	$(FOUR_STATE_BENCH_TEST) check --dir $(FOUR_STATE_BENCH)/scratch --log $(FOUR_STATE_BENCH)/scratch/run.log --status $$?

# SLICE PORTS
# A directed test at the slice's own ports, on its RTL and the project's memory models. The legal
# run (reset, keys alone in every lane pattern, each command alone) must pass its own checks of
# credits, unique count, relabel answers and unique rows. The second run sends START in the same
# cycle as a key, which the port rule forbids, and must fail on the command_without_keys assertion.
SLICE_PORTS      := $(VERIFY)/slice_ports
SLICE_PORTS_SEED ?= 1
SLICE_PORTS_LIST  = python3 scripts/four_state/file_list.py --design designs/riu_slice.json \
  --model views/models/fakeram_256x128.sv --model views/models/fakeregfile_128x64.sv \
  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --bench tb/riu_slice_ports_tb.sv

slice-ports:
	mkdir -p $(SLICE_PORTS)
	$(SLICE_PORTS_LIST) --out $(SLICE_PORTS)/files.f
	$(call four_state,$(SLICE_PORTS)/files.f,riu_slice_ports_tb,$(SLICE_PORTS_SEED),) > $(SLICE_PORTS)/legal.log 2>&1; \
	status=$$?; cat $(SLICE_PORTS)/legal.log; \
	if [ $$status -eq 0 ] && grep -q '^slice ports: legal run PASS' $(SLICE_PORTS)/legal.log; then \
	  echo "slice ports, legal traffic: PASS"; \
	else \
	  echo "slice ports, legal traffic: FAIL, exit $$status, log $(SLICE_PORTS)/legal.log"; exit 1; \
	fi
	$(call four_state,$(SLICE_PORTS)/files.f,riu_slice_ports_tb,$(SLICE_PORTS_SEED),SAME_CYCLE=1) > $(SLICE_PORTS)/same_cycle.log 2>&1; \
	status=$$?; cat $(SLICE_PORTS)/same_cycle.log; \
	if [ $$status -ne 0 ] && $(call assertion_failed,$(SLICE_PORTS)/same_cycle.log,command_without_keys); then \
	  echo "slice ports, command with keys: PASS, the run fails on command_without_keys (exit $$status)"; \
	else \
	  echo "slice ports, command with keys: FAIL, exit $$status without a failure of command_without_keys"; exit 1; \
	fi

# SLICE DEDUP
# A directed test of the dedup loop at the slice's ports for the design review's rows M1 to M4:
# the same key in successive cycles over an earlier batch's entries, a key displaced into the
# next set just after that set's first key, and a key behind a slow-path stall. Every case must
# report PASS from the bench's own scoreboard, with the RTL's assertions armed.
SLICE_DEDUP      := $(VERIFY)/slice_dedup
SLICE_DEDUP_SEED ?= 1
SLICE_DEDUP_LIST  = python3 scripts/four_state/file_list.py --design designs/riu_slice.json \
  --model views/models/fakeram_256x128.sv --model views/models/fakeregfile_128x64.sv \
  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --bench tb/riu_slice_dedup_tb.sv
SLICE_DEDUP_CHECK = python3 scripts/dedup_mutants.py check

slice-dedup:
	mkdir -p $(SLICE_DEDUP)
	$(SLICE_DEDUP_LIST) --out $(SLICE_DEDUP)/files.f
	$(call four_state,$(SLICE_DEDUP)/files.f,riu_slice_dedup_tb,$(SLICE_DEDUP_SEED),) > $(SLICE_DEDUP)/run.log 2>&1; \
	$(SLICE_DEDUP_CHECK) --log $(SLICE_DEDUP)/run.log --status $$?

# Each copy of the RTL with one row's fix reverted must make that row's case fail on the
# scoreboard's checks: M1 table written a cycle later (alone, and with the valid flops), M2 one
# forward register, M3 displacement in the loop by the valid bits, M4 no second read for the key
# behind a stall (row and valid flops kept, and the row word alone)
SLICE_DEDUP_MUTANTS := m1_write_late m1_write_late_valid m2_one_forward m3_displace_in_loop m4_no_reread \
  m4_row_held

slice-dedup-selftest:
	mkdir -p $(SLICE_DEDUP)/mutants
	$(SLICE_DEDUP_LIST) --out $(SLICE_DEDUP)/files.f
	@failed=0; \
	for mutant in $(SLICE_DEDUP_MUTANTS); do \
	  python3 scripts/dedup_mutants.py build --mutant $$mutant --files $(SLICE_DEDUP)/files.f \
	    --dir $(SLICE_DEDUP)/mutants || exit 1; \
	  $(call four_state,$(SLICE_DEDUP)/mutants/$$mutant/files.f,riu_slice_dedup_tb,$(SLICE_DEDUP_SEED),) \
	    > $(SLICE_DEDUP)/mutants/$$mutant/run.log 2>&1; \
	  $(SLICE_DEDUP_CHECK) --mutant $$mutant --log $(SLICE_DEDUP)/mutants/$$mutant/run.log --status $$? || failed=1; \
	done; \
	test $$failed -eq 0

# ROUTE FIFO AT ITS DEPTH
# The top-level bench's route_full test for the design review's row M6, in the simulator, with a
# check module bound into the design that reads the route FIFO and the issue counters. edge_ready
# is held low in relabel until 16 route entries are taken with every response entry reserved, four
# times in each of six batches. Every hold must reach that point, no route may be written to a full
# route queue or assembled out of order, the queue must fill the head register and every store
# slot, and the bench must pass with no report of the simulator at all.
ROUTE_FULL      := $(VERIFY)/route_full
ROUTE_FULL_LIST  = python3 scripts/four_state/file_list.py --design designs/riu.json \
  --model views/riu_sensor/riu_sensor_stim.sv --model views/riu_sensor/riu_sensor_model.sv \
  $(foreach model,$(wildcard views/models/*.sv),--model $(model)) \
  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --bench tb/riu_tb_pkg.sv --bench tb/riu_tb.sv \
  --bench tb/riu_route_check.sv
ROUTE_FULL_CHECK = python3 scripts/route_mutants.py check

route-full:
	mkdir -p $(ROUTE_FULL)
	$(ROUTE_FULL_LIST) --out $(ROUTE_FULL)/files.f
	$(call bench_sim,$(ROUTE_FULL)/files.f,$(ROUTE_FULL)/cache,+test=route_full) > $(ROUTE_FULL)/run.log 2>&1; \
	$(ROUTE_FULL_CHECK) --log $(ROUTE_FULL)/run.log --status $$?

# Copies of the RTL with the fix reverted: a route store of one slot behind the head register
# with the issue's route counter still at 16 must fail on a route written to a full route queue,
# in the whole test and with the design review's pattern alone (pattern 1, every key of a beat to
# one slice and the next beat's to another), and so must a store of 14 slots, one route short of
# the RTL's 15. The one-slot store with the counter at 1 must fail because the route FIFO never
# reaches 16 beats. A store of 16 slots, one more than the counter lets the queue use, must fail
# because its last slot is never taken.
ROUTE_FULL_RUNS := store_one_slot:all store_one_slot:1 store_fourteen_slots:all route_depth_one:all \
  store_sixteen_slots:all

route-full-selftest:
	mkdir -p $(ROUTE_FULL)/mutants
	$(ROUTE_FULL_LIST) --out $(ROUTE_FULL)/files.f
	@failed=0; \
	for run in $(ROUTE_FULL_RUNS); do \
	  mutant=$${run%%:*}; pattern=$${run#*:}; \
	  python3 scripts/route_mutants.py build --mutant $$mutant --files $(ROUTE_FULL)/files.f \
	    --dir $(ROUTE_FULL)/mutants || exit 1; \
	  log=$(ROUTE_FULL)/mutants/$$mutant/pattern_$$pattern.log; \
	  $(call bench_sim,$(ROUTE_FULL)/mutants/$$mutant/files.f,$(ROUTE_FULL)/mutants/$$mutant/cache,+test=route_full \
	    $$([ $$pattern = all ] || echo +route_pattern=$$pattern)) > $$log 2>&1; \
	  $(ROUTE_FULL_CHECK) --mutant $$mutant --log $$log --status $$? || failed=1; \
	done; \
	test $$failed -eq 0

# SLICE BENCH CHECKS ON BROKEN COPIES
# Each copy of the RTL changes one line, as the slice's sign-off mutants do, and the bench test
# that answers it must fail with its own message: a spill flag of one set raised without a displaced
# key (set 92 whenever it is not written, set 178 always) must put miss_unspilled off the cycle
# model, and lane 0 comparing at the probe distance outside a probe must fail an edge beat after a
# core reset cut a probe. The lanes' probe registers have no reset, so in four states that copy
# would fail from power-up already; its relabel lanes start at ones, as sign-off's mutant runs do.
SLICE_BROKEN      := $(VERIFY)/slice_broken
SLICE_BROKEN_LIST  = python3 scripts/four_state/file_list.py --design designs/riu.json \
  --model views/riu_sensor/riu_sensor_stim.sv --model views/riu_sensor/riu_sensor_model.sv \
  $(foreach model,$(wildcard views/models/*.sv),--model $(model)) \
  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --bench tb/riu_tb_pkg.sv --bench tb/riu_tb.sv
SLICE_BROKEN_CASES := spill_set_92:riu_slice_table:overflow,spill_found \
  spill_set_178:riu_slice_table:overflow,spill_found relabel_lane0_distance:riu_slice_relabel:reset_core
SLICE_BROKEN_EDIT_spill_set_92 := s/if (write_enable \&\& write_spill \&\& (write_home == 9'(s))) begin/if ((write_enable \&\& write_spill \&\& (write_home == 9'(s))) != (s == 92)) begin/
SLICE_BROKEN_EDIT_spill_set_178 := s/if (write_enable \&\& write_spill \&\& (write_home == 9'(s))) begin/if ((write_enable \&\& write_spill \&\& (write_home == 9'(s))) || (s == 178)) begin/
SLICE_BROKEN_EDIT_relabel_lane0_distance := s/assign expected_distance = ((state == PROBE_COMPARE) \&\&/assign expected_distance = (((state == PROBE_COMPARE) || (j == 0)) \&\&/
SLICE_BROKEN_MESSAGE_spill_set_92 := miss_unspilled: BATCH_CYCLES [0-9]*, the cycle model gives
SLICE_BROKEN_MESSAGE_spill_set_178 := miss_unspilled: BATCH_CYCLES [0-9]*, the cycle model gives
SLICE_BROKEN_MESSAGE_relabel_lane0_distance := CHECK FAILED.*edge beat [0-9]* of 48: expected

slice-broken-selftest:
	mkdir -p $(SLICE_BROKEN)
	$(SLICE_BROKEN_LIST) --out $(SLICE_BROKEN)/files.f
	@failed=0; \
	for case in $(SLICE_BROKEN_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; module=$${rest%%:*}; test=$${rest#*:}; dir=$(SLICE_BROKEN)/$$name; \
	  mkdir -p $$dir; \
	  case $$name in \
	    spill_set_92) edit="$(SLICE_BROKEN_EDIT_spill_set_92)"; message="$(SLICE_BROKEN_MESSAGE_spill_set_92)";; \
	    spill_set_178) edit="$(SLICE_BROKEN_EDIT_spill_set_178)"; message="$(SLICE_BROKEN_MESSAGE_spill_set_178)";; \
	    *) edit="$(SLICE_BROKEN_EDIT_relabel_lane0_distance)"; message="$(SLICE_BROKEN_MESSAGE_relabel_lane0_distance)";; \
	  esac; \
	  sed "$$edit" rtl/$$module.sv > $$dir/$$module.sv; \
	  if [ "$$(diff rtl/$$module.sv $$dir/$$module.sv | grep -c '^>')" != 1 ]; then \
	    echo "slice bench self-test $$name: the edit does not change exactly one line of $$module.sv"; exit 1; fi; \
	  sed "s#$(ROOT)/rtl/$$module.sv#$$dir/$$module.sv#" $(SLICE_BROKEN)/files.f > $$dir/files.f; \
	  grep -q "^$$dir/$$module.sv$$" $$dir/files.f || { echo "slice bench self-test $$name: file list not changed"; exit 1; }; \
	  start=$$([ $$module = riu_slice_relabel ] && echo "$(call bench_sim_ones,$$module)"); \
	  $(call bench_sim,$$dir/files.f,$$dir/cache,$$start +test=$$test +seed=$$([ $$test = reset_core ] && echo 2 || echo 1)) \
	    > $$dir/run.log 2>&1; \
	  if grep -q '^BENCH FAIL' $$dir/run.log && grep -q "$$message" $$dir/run.log; then \
	    echo "slice bench self-test $$name: PASS, +test=$$test fails: $$(grep -m1 "$$message" $$dir/run.log)"; \
	  else \
	    echo "slice bench self-test $$name: FAIL, +test=$$test does not fail as expected (see $$dir/run.log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# SLVT SHARE
# The slice's DEF counts four times; the final DEF of a level when it is newer than its placement
SLVT_SLICE_DEF ?= $(if $(shell test $(SLICE_RESULTS)/6_final.def -nt $(SLICE_RESULTS)/3_place.def && echo final),$(SLICE_RESULTS)/6_final.def,$(SLICE_RESULTS)/3_place.def)
SLVT_TOP_DEF   ?= $(firstword $(wildcard $(RIU_RESULTS)/6_final.def) $(RIU_BUILD)/def/3_5_place_dp.def)

slvt-share:
	python3 scripts/slvt_share.py --def $(SLVT_SLICE_DEF):4 --def $(SLVT_TOP_DEF)

# Over the limit once taps are set apart must fail with its figure; exactly at the limit once fill
# is set apart passes
slvt-share-selftest:
	mkdir -p $(VERIFY)/slvt
	python3 scripts/slvt_share.py --def tests/cases/slvt/over.def > $(VERIFY)/slvt/over.log; \
	status=$$?; cat $(VERIFY)/slvt/over.log; \
	test $$status -eq 1 && grep -q 'SLVT share: FAIL 40.00%' $(VERIFY)/slvt/over.log
	python3 scripts/slvt_share.py --def tests/cases/slvt/limit.def
	@echo "SLVT share self-test: PASS"

# ALARM LATENCY ON THE ROUTED NETLIST
# The top's routed netlist, with the slice's RTL in its four copies and the models of the sensor and
# memories, from an unknown state: HOLD is written 0 and then 255 and read back, and the sensor's
# alarm raised and dropped at each. throttle must rise 3 cycles after the alarm and fall 3 + HOLD
# cycles after it (3 and 258). The netlist is the top's routed one, unless ALARM_LATENCY_NETLIST names
# another.
# Kit cells of the LVT and SLVT thresholds run on renamed copies of the RVT models.
ALARM_LATENCY         := $(VERIFY)/alarm_latency
ALARM_LATENCY_NETLIST ?= $(RIU_RESULTS)/6_final.v
ALARM_LATENCY_MODELS   = --model views/riu_sensor/riu_sensor_stim.sv --model views/riu_sensor/riu_sensor_model.sv \
  $(foreach model,$(wildcard views/models/*.sv),--model $(model)) --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ALARM_LATENCY_BENCH    = --bench scripts/alarm_latency/alarm_latency_tb.sv

.PHONY: alarm-latency alarm-latency-selftest

# $(call alarm_latency_run,FILE_LIST,LOG): the simulator's exit status, with the bench's summary shown
define alarm_latency_run
$(call four_state,$(1),alarm_latency_tb,1,) > $(2) 2>&1; status=$$?; \
grep -h '^alarm latency\|ERROR\|Error' $(2) | head -20; exit $$status
endef

alarm-latency:
	@test -f $(ALARM_LATENCY_NETLIST) || { echo "alarm latency: no netlist $(ALARM_LATENCY_NETLIST)"; exit 1; }
	mkdir -p $(ALARM_LATENCY)
	python3 scripts/four_state/file_list.py --design designs/riu_slice.json --netlist $(ALARM_LATENCY_NETLIST) \
	  $(ALARM_LATENCY_MODELS) --scratch $(ALARM_LATENCY)/kit $(ALARM_LATENCY_BENCH) --out $(ALARM_LATENCY)/files.f
	@( $(call alarm_latency_run,$(ALARM_LATENCY)/files.f,$(ALARM_LATENCY)/run.log) ); status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^alarm latency: PASS' $(ALARM_LATENCY)/run.log; then \
	  echo "alarm latency on $(ALARM_LATENCY_NETLIST): PASS"; \
	else \
	  echo "alarm latency on $(ALARM_LATENCY_NETLIST): FAIL, exit $$status, log $(ALARM_LATENCY)/run.log"; exit 1; \
	fi

# The bench must pass on the RTL, and fail on a copy whose throttle flop ignores the hold count, as
# release 1.0.1's did: throttle then falls 3 cycles after the alarm at HOLD 255
ALARM_LATENCY_SELFTEST := $(VERIFY)/alarm_latency_selftest
ALARM_LATENCY_BROKEN_EDIT := s/throttle <= alarm_unmasked || holding;/throttle <= alarm_unmasked;/

alarm-latency-selftest:
	mkdir -p $(ALARM_LATENCY_SELFTEST)/broken
	python3 scripts/four_state/file_list.py --design designs/riu.json $(ALARM_LATENCY_MODELS) \
	  $(ALARM_LATENCY_BENCH) --out $(ALARM_LATENCY_SELFTEST)/rtl.f
	@( $(call alarm_latency_run,$(ALARM_LATENCY_SELFTEST)/rtl.f,$(ALARM_LATENCY_SELFTEST)/rtl.log) ) && \
	  grep -q '^alarm latency: PASS' $(ALARM_LATENCY_SELFTEST)/rtl.log || \
	  { echo "alarm latency self-test: FAIL, the RTL does not pass"; exit 1; }
	@echo "alarm latency self-test: the RTL passes"
	sed '$(ALARM_LATENCY_BROKEN_EDIT)' rtl/riu_sensor_if.sv > $(ALARM_LATENCY_SELFTEST)/broken/riu_sensor_if.sv
	test "$$(diff rtl/riu_sensor_if.sv $(ALARM_LATENCY_SELFTEST)/broken/riu_sensor_if.sv | grep -c '^>')" = 1
	sed 's#$(ROOT)/rtl/riu_sensor_if.sv#$(ALARM_LATENCY_SELFTEST)/broken/riu_sensor_if.sv#' $(ALARM_LATENCY_SELFTEST)/rtl.f \
	  > $(ALARM_LATENCY_SELFTEST)/broken.f
	grep -q '^$(ALARM_LATENCY_SELFTEST)/broken/riu_sensor_if.sv$$' $(ALARM_LATENCY_SELFTEST)/broken.f
	@( $(call alarm_latency_run,$(ALARM_LATENCY_SELFTEST)/broken.f,$(ALARM_LATENCY_SELFTEST)/broken.log) ); \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'HOLD 255: fall 3 cycles, expected 258' $(ALARM_LATENCY_SELFTEST)/broken.log; then \
	  echo "alarm latency self-test: PASS, the copy without the hold fails"; \
	else \
	  echo "alarm latency self-test: FAIL, the copy without the hold does not fail on the fall at HOLD 255"; exit 1; \
	fi
