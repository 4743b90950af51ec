# Gregale-RIU build: synthesis, layout, views, models and sign-off
SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all help
all: help

help:
	@echo "targets: test, model, synth-slice, place-slice, slice, synth-top, place-top, top, eco1-sources, synth-eco1, eco1-top, views, views-selftest, port-compare, budget-timers, alarm-latency, signoff, release, drc-seeds"

include tools/tools.mk
include flow/riu_slice/slice.mk
include flow/riu/top.mk
include flow/riu_eco1/sources.mk
include flow/riu_eco1/eco1.mk
include model/model.mk
include scripts/checks.mk
include tools/equivalence.mk
include scripts/verify.mk

# CONTINUOUS INTEGRATION
# The README's test command: the model and check tests, the directed tests at the slice's ports (port
# rules, and the dedup cases of the design review's rows M1 to M4, each with its reverts), the
# top-level bench's full route FIFO test of row M6 with its reverts, an assertion of the bench made
# to fail after reset, the cycle model tied to the bench, the integration notes' slice port budget
# table against the slice's constraints, the bench at both levels with coverage and mutants, and on
# the ECO's patched copies, the slice through placement with its gate, floorplan check and
# equivalence, and the early sign-off of both levels
CI := build/ci
SIGNOFF_CORES ?= 6

.PHONY: test test-units test-function test-flow test-early
test: test-units test-function test-flow test-early

test-units:
	python3 -m pytest -q -p no:cacheprovider model scripts
	$(MAKE) --no-print-directory flat-timing-selftest
	$(MAKE) --no-print-directory port-compare-selftest
	$(MAKE) --no-print-directory slice-ports
	$(MAKE) --no-print-directory slice-dedup slice-dedup-selftest
	$(MAKE) --no-print-directory route-full route-full-selftest
	$(MAKE) --no-print-directory slice-broken-selftest
	$(MAKE) --no-print-directory four-state-bench-selftest
	$(MAKE) --no-print-directory cycle-tie cycle-tie-selftest
	$(call port_budgets,doc/integration.rst) --check
	$(MAKE) --no-print-directory port-budgets-selftest

# The benches of both levels and of the ECO's patched copies build and run side by side
test-function: eco1-sources
	mkdir -p $(CI)
	signoff run signoff/riu_slice.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI)/riu_slice_function > $(CI)/riu_slice_function.log 2>&1 & slice=$$!; \
	signoff run signoff/riu_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/riu_eco1_function > $(CI)/riu_eco1_function.log 2>&1 & eco1=$$!; \
	signoff run signoff/riu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/riu_function > $(CI)/riu_function.log 2>&1; top=$$?; \
	wait $$slice; slice=$$?; wait $$eco1; eco1=$$?; \
	cat $(CI)/riu_slice_function.log $(CI)/riu_function.log $(CI)/riu_eco1_function.log; \
	test $$slice -eq 0 && test $$top -eq 0 && test $$eco1 -eq 0

test-flow: place-slice
	GATE_DB=$(SLICE_RESULTS)/3_place.odb $(LAYOUT_SCRIPT) flow/common/place_gate.tcl
	$(MAKE) --no-print-directory check-floorplan-slice
	$(MAKE) --no-print-directory equiv-slice

test-early: place-slice
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/riu_slice.toml --early $(SLICE_RESULTS)/3_place.def -j $(SIGNOFF_CORES) --out $(CI)/riu_slice_early
	signoff run signoff/riu.toml --early build/riu/synth/riu.v -j $(SIGNOFF_CORES) --out $(CI)/riu_early

# SIGN-OFF AND RELEASE
# Every level from its sources to GDS, then the ECO of release 1.1 on the routed top, the sign-off
# command on each, the project's own checks and the hand-off views. The checks of the top, the views,
# flat timing and the slice-model comparison take the ECO's top; a check made for each level runs on
# the base top as well. A failed step does not stop the ones after it; the run fails at the end and
# names them. Only a verdict of SIGNOFF PASS counts as signed off. make release runs the same steps
# with the command's release bars, under which an open item fails.
include flow/handoff.mk
include scripts/handoff/checks.mk
-include scripts/flat_timing.mk
-include scripts/port_compare.mk
-include scripts/postroute.mk
include scripts/drc_seeds.mk

SIGNOFF_OUT  := build/signoff
SIGNOFF_JOBS ?= 12
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed_steps

# $(call signoff_step,NAME,COMMAND)
define signoff_step
@echo "== $(1)"; ( $(2) ) > $(SIGNOFF_OUT)/$(subst $(space),_,$(1)).log 2>&1 || echo "$(1)" >> $(SIGNOFF_FAILED); \
tail -3 $(SIGNOFF_OUT)/$(subst $(space),_,$(1)).log
endef
space := $(empty) $(empty)

# $(call signoff_level,NAME): the command's run of one level, which passes only with SIGNOFF PASS,
# and under --release only when the report says that the release bars were applied
SIGNOFF_RELEASE :=
# SIGNOFF_RECORD=--record writes each level's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
release: SIGNOFF_RELEASE := --release

define signoff_level
signoff run signoff/$(1).toml $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1); \
python3 -c "import json, sys; report = json.load(open('$(SIGNOFF_OUT)/$(1)/report.json')); \
sys.exit(report['verdict'] != 'PASS' or report['release'] is not $(if $(SIGNOFF_RELEASE),True,False))"
endef

# ECO TOP
# The top's inputs of the project's checks, for a sub-make that checks the ECO's top: its database,
# DEF and netlist, the stitch report of its chains, the patched design, its sign-off run and its
# views. The slice's inputs stay. The views check holds the ECO's abstract to release 1.0.1's.
RIU_ECO1_TOP = RIU_RESULTS=$(RIU_ECO1_RESULTS) RIU_VIEWS=$(RIU_ECO1)/views_final \
  HANDOFF_DEF.riu=$(RIU_ECO1_RESULTS)/6_final.def HANDOFF_SIGNOFF_RUNS=riu=riu_eco1 \
  HANDOFF_KEPT_LEF=$(RIU_BUILD)/views_final/riu.lef \
  SCAN_TOP_DB=$(RIU_ECO1_RESULTS)/6_final.odb SCAN_TOP_LOG=$(RIU_ECO1)/logs/eco.log \
  SCAN_TOP_DIR=$(VERIFY)/scan_top_eco1 FOUR_STATE_DESIGN=designs/riu_eco1.json FOUR_STATE=$(VERIFY)/four_state_eco1 \
  CHECK_TOP_DEF=$(RIU_ECO1_RESULTS)/6_final.def KEEPOUT_DEF=$(RIU_ECO1_RESULTS)/6_final.def \
  IR_TOP_DIR=$(SIGNOFF_OUT)/riu_eco1/ir

# make eco1-CHECK runs one of these checks on the ECO's top, for instance make eco1-views
RIU_ECO1_CHECKS := scan-shift-top four-state slvt-share check-floorplan-top check-sensor-keepout check-ir \
  check-clock-tree views flat-timing port-compare

.PHONY: $(addprefix eco1-,$(RIU_ECO1_CHECKS))
$(addprefix eco1-,$(RIU_ECO1_CHECKS)): eco1-%:
	$(MAKE) --no-print-directory $* $(RIU_ECO1_TOP)

.PHONY: signoff release
signoff release:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_FAILED)
	$(call signoff_step,slice layout,$(MAKE) --no-print-directory final-slice slice-views)
	$(call signoff_step,slice sign-off,$(call signoff_level,riu_slice))
	$(call signoff_step,top layout,$(MAKE) --no-print-directory synth-top place-top cts-top grt-top route-top eco-top final-top)
	$(call signoff_step,top sign-off,$(call signoff_level,riu))
	$(call signoff_step,eco layout,$(MAKE) --no-print-directory synth-eco1 eco1-top eco1-picture)
	$(call signoff_step,eco sign-off,$(call signoff_level,riu_eco1))
	$(call signoff_step,scan shift,$(MAKE) --no-print-directory scan-shift-slice scan-shift-top)
	$(call signoff_step,eco scan shift,$(MAKE) --no-print-directory eco1-scan-shift-top)
	$(call signoff_step,four-state reset,$(MAKE) --no-print-directory four-state)
	$(call signoff_step,eco four-state reset,$(MAKE) --no-print-directory eco1-sources eco1-four-state)
	$(call signoff_step,eco alarm latency,$(MAKE) --no-print-directory alarm-latency)
	$(call signoff_step,slvt share,$(MAKE) --no-print-directory eco1-slvt-share)
	$(call signoff_step,floorplan slice,$(MAKE) --no-print-directory check-floorplan-slice CHECK_SLICE_DEF=$(SLICE_RESULTS)/6_final.def)
	$(call signoff_step,floorplan top,$(MAKE) --no-print-directory check-floorplan-top CHECK_TOP_DEF=$(RIU_BUILD)/def/6_final.def)
	$(call signoff_step,eco floorplan top,$(MAKE) --no-print-directory eco1-check-floorplan-top)
	$(call signoff_step,sensor keep-out,$(MAKE) --no-print-directory eco1-check-sensor-keepout)
	$(call signoff_step,ir drop,$(MAKE) --no-print-directory eco1-check-ir)
	$(call signoff_step,clock tree,$(MAKE) --no-print-directory eco1-check-clock-tree)
	$(call signoff_step,views,$(MAKE) --no-print-directory top-lef eco1-views)
	$(call signoff_step,flat timing,$(MAKE) --no-print-directory eco1-flat-timing)
	$(call signoff_step,slice models,$(MAKE) --no-print-directory eco1-port-compare)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make $@: failed steps:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "make $@: every step passed"
