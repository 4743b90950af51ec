ROOT ?= $(abspath .)
BUILD ?= $(ROOT)/build

MODEL_SOURCE_DIR := $(ROOT)/model/murphi
MODEL_BUILD_DIR := $(BUILD)/model
MODEL_NAMES := relabel dedup
MODEL_THREADS := 8

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread

MODEL_PROGRAMS := $(addprefix $(MODEL_BUILD_DIR)/,$(MODEL_NAMES))

.PHONY: model
.SECONDARY: $(addsuffix .c,$(MODEL_PROGRAMS))

# Each run is repeated on every call, and a verifier that reports an error exits non-zero.
model: $(MODEL_PROGRAMS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if $(MODEL_BUILD_DIR)/$$name > $(MODEL_BUILD_DIR)/$$name.log 2>&1; then \
	    grep -A2 "State Space Explored" $(MODEL_BUILD_DIR)/$$name.log | tail -1; \
	  else \
	    tail -60 $(MODEL_BUILD_DIR)/$$name.log; \
	    echo "model $$name FAILED, see $(MODEL_BUILD_DIR)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_BUILD_DIR)/%.c: $(MODEL_SOURCE_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD_DIR)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_PROGRAMS): $(MODEL_BUILD_DIR)/%: $(MODEL_BUILD_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# CYCLE MODEL AGAINST THE RTL
# The bench runs the model's nominal cases (test cycles), the overflow run and the workload with
# +cycle_trace, which prints each batch's beats, the sampler's offers, the ready levels and every
# transfer. The cycle model then predicts BATCH_CYCLES of each batch from the same stimulus, and any
# difference fails. The committed cases must also be what the model writes now.
include tools/bench_sim.mk

CYCLE_TIE      := $(BUILD)/cycle_tie
CYCLE_TIE_RUNS := cycles overflow,spill_found workload
CYCLE_TIE_LIST  = python3 scripts/four_state/file_list.py --design designs/riu.json \
  --model views/riu_sensor/riu_sensor_stim.sv --model views/riu_sensor/riu_sensor_model.sv \
  $(foreach model,$(wildcard views/models/*.sv),--model $(model)) \
  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --bench tb/riu_tb_pkg.sv --bench tb/riu_tb.sv
CYCLE_TIE_LOGS  = $(foreach run,$(CYCLE_TIE_RUNS),$(CYCLE_TIE)/$(subst $(comma),_,$(run)).log)
comma := ,

# Relabel lanes of the commit before the found-key stall was taken out, in a scratch folder
OLD_RELABEL_COMMIT := 1b69520

.PHONY: cycle-tie cycle-tie-runs cycle-tie-selftest

cycle-tie: cycle-tie-runs
	python3 model/cycle_tie.py cases --work $(CYCLE_TIE)
	python3 model/cycle_tie.py compare $(CYCLE_TIE_LOGS) | tee $(CYCLE_TIE)/compare.log; test $${PIPESTATUS[0]} -eq 0

cycle-tie-runs:
	mkdir -p $(CYCLE_TIE)
	$(CYCLE_TIE_LIST) --out $(CYCLE_TIE)/files.f
	@failed=0; for run in $(CYCLE_TIE_RUNS); do \
	  log=$(CYCLE_TIE)/$${run//,/_}.log; echo "bench +test=$$run -> $$log"; \
	  $(call bench_sim,$(CYCLE_TIE)/files.f,$(CYCLE_TIE)/cache,+test=$$run +cycle_trace) > $$log 2>&1; \
	  status=$$?; grep -v '^TRACE' $$log | tail -1; \
	  if [ $$status -ne 0 ]; then echo "bench +test=$$run: the simulator exits $$status"; failed=1; fi; \
	done; test $$failed -eq 0

# Two variants must fail: the model one cycle off, and the relabel lanes that stall for a key found
# in a spilled set, which the bench's spill_found test must catch at the ports. The cycle model with
# that stall (--found-stall 2) must tie the old lanes exactly.
cycle-tie-selftest: cycle-tie-runs
	mkdir -p $(CYCLE_TIE)/old
	python3 model/cycle_tie.py compare --add-cycles 1 $(CYCLE_TIE_LOGS) > $(CYCLE_TIE)/selftest_off.log; \
	status=$$?; tail -1 $(CYCLE_TIE)/selftest_off.log; \
	if [ $$status -eq 1 ] && grep -q '^cycle tie: 0 of' $(CYCLE_TIE)/selftest_off.log; then \
	  echo "cycle-tie self-test, model one cycle off: PASS, the tie fails"; \
	else echo "cycle-tie self-test, model one cycle off: FAIL, exit $$status"; exit 1; fi
	git show $(OLD_RELABEL_COMMIT):rtl/riu_slice_relabel.sv > $(CYCLE_TIE)/old/riu_slice_relabel.sv
	sed 's#$(ROOT)/rtl/riu_slice_relabel.sv#$(CYCLE_TIE)/old/riu_slice_relabel.sv#' $(CYCLE_TIE)/files.f \
	  > $(CYCLE_TIE)/old/files.f
	grep -q '^$(CYCLE_TIE)/old/riu_slice_relabel.sv$$' $(CYCLE_TIE)/old/files.f
	$(call bench_sim,$(CYCLE_TIE)/old/files.f,$(CYCLE_TIE)/old/cache,+test=spill_found +cycle_trace) \
	  > $(CYCLE_TIE)/old/spill_found.log 2>&1; grep -h 'spill_found: BATCH_CYCLES\|^BENCH' $(CYCLE_TIE)/old/spill_found.log
	@if grep -q '^BENCH FAIL' $(CYCLE_TIE)/old/spill_found.log && \
	  grep -q 'the count with a stall for every found key in a spilled set' $(CYCLE_TIE)/old/spill_found.log; then \
	  echo "cycle-tie self-test, old relabel lanes: PASS, spill_found fails at the ports"; \
	else echo "cycle-tie self-test, old relabel lanes: FAIL, spill_found does not catch them"; exit 1; fi
	python3 model/cycle_tie.py compare --any-verdict --found-stall 2 $(CYCLE_TIE)/old/spill_found.log
