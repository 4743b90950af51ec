# Gregale-RIU build: synthesis, layout, views, models and sign-off
SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all help
all: help

help:
	@echo "targets: test, model, synth-slice, place-slice, slice, synth-top, place-top, top, views, views-selftest, port-compare, budget-timers, alarm-latency, signoff, release, drc-seeds"

include tools/tools.mk
include flow/riu_slice/slice.mk
include flow/riu/top.mk
include model/model.mk
include scripts/checks.mk
include tools/equivalence.mk
include scripts/verify.mk
include scripts/reset_pair.mk

# CONTINUOUS INTEGRATION
# The README's test command: the model and check tests, the directed tests at the slice's ports (port
# rules, and the dedup cases of the design review's rows M1 to M4, each with its reverts), the
# top-level bench's full route FIFO test of row M6 with its reverts, an assertion of the bench made
# to fail after reset, the alarm latency bench on the RTL and on a copy without the hold, two core
# data resets in quick succession on the RTL and on two copies without the stale flag or the resend,
# the cycle model tied to the bench, the integration notes' slice port budget table against the
# slice's constraints, the bench at both levels in both bins with coverage and
# mutants at the top, the slice through placement with its gate, floorplan check and equivalence,
# and the early sign-off of both levels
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
	$(MAKE) --no-print-directory alarm-latency-selftest
	$(MAKE) --no-print-directory reset-pair reset-pair-selftest
	$(MAKE) --no-print-directory cycle-tie cycle-tie-selftest
	$(call port_budgets,doc/integration.rst) --check
	$(MAKE) --no-print-directory port-budgets-selftest

# The benches of both levels and both bins build and run side by side; the 1.2 GHz bin's runs
# simulate the core clock at 0.833 ns
CI_FUNCTION := riu_slice riu_slice_1g2 riu_1g2

test-function:
	mkdir -p $(CI)
	for config in $(CI_FUNCTION); do \
	  signoff run signoff/$$config.toml --only lock,design,bench -j 2 --out $(CI)/$${config}_function \
	    > $(CI)/$${config}_function.log 2>&1 & \
	done; \
	signoff run signoff/riu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/riu_function > $(CI)/riu_function.log 2>&1; top=$$?; \
	wait; status=0; \
	for config in $(CI_FUNCTION) riu; do \
	  cat $(CI)/$${config}_function.log; \
	  tail -1 $(CI)/$${config}_function.log | grep -q '^SIGNOFF PARTIAL' || status=1; \
	done; \
	test $$top -eq 0 && test $$status -eq 0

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
# Both levels from their sources to GDS, closed to the constraints of LAYOUT_BIN, then the sign-off
# command on the same files in each bin, the slice before the top, then the project's own checks, the
# hand-off views, flat timing and the slice-model comparison in each bin. A failed step does not stop
# the ones after it; the run fails at the end and names them. Only a verdict of SIGNOFF PASS counts as
# signed off. make release runs the same steps with the command's release bars, under which an open
# item fails. A bin named in OPEN_BINS, whose misses stand in tb/pending, runs without the release
# bars; its sign-off step then passes on SIGNOFF OPEN or PASS, and the run reports the bin as open.
include flow/handoff.mk
include scripts/handoff/checks.mk
-include scripts/flat_timing.mk
-include scripts/port_compare.mk
-include scripts/postroute.mk
include scripts/drc_seeds.mk

SIGNOFF_OUT  := build/signoff
SIGNOFF_JOBS ?= 12
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed_steps
SIGNOFF_OPEN := $(SIGNOFF_OUT)/open_levels
OPEN_BINS ?=

# $(call signoff_step,NAME,COMMAND)
define signoff_step
@echo "== $(1)"; ( $(2) ) > $(SIGNOFF_OUT)/$(subst $(space),_,$(1)).log 2>&1 || echo "$(1)" >> $(SIGNOFF_FAILED); \
tail -3 $(SIGNOFF_OUT)/$(subst $(space),_,$(1)).log
endef
space := $(empty) $(empty)

# $(call signoff_level,LEVEL,BIN): the command's run of one level in one bin, which passes only with
# SIGNOFF PASS, and under --release only when the report says that the release bars were applied
SIGNOFF_RELEASE :=
# SIGNOFF_RECORD=--record writes each configuration's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
release: SIGNOFF_RELEASE := --release

define signoff_level
$(if $(filter $(2),$(OPEN_BINS)),$(call signoff_open_level,$(1)$(BIN_SUFFIX.$(2))),$(call signoff_closed_level,$(1)$(BIN_SUFFIX.$(2))))
endef

define signoff_closed_level
signoff run signoff/$(1).toml $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1); \
python3 -c "import json, sys; report = json.load(open('$(SIGNOFF_OUT)/$(1)/report.json')); \
sys.exit(report['verdict'] != 'PASS' or report['release'] is not $(if $(SIGNOFF_RELEASE),True,False))"
endef

define signoff_open_level
signoff run signoff/$(1).toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1); \
verdict=$$(python3 -c "import json; print(json.load(open('$(SIGNOFF_OUT)/$(1)/report.json'))['verdict'])"); \
case "$$verdict" in PASS) ;; OPEN) echo "$(1)" >> $(SIGNOFF_OPEN) ;; *) exit 1 ;; esac
endef

.PHONY: signoff release
signoff release:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_FAILED) $(SIGNOFF_OPEN)
	$(call signoff_step,slice layout,$(MAKE) --no-print-directory final-slice slice-views)
	$(call signoff_step,slice sign-off 1g0,$(call signoff_level,riu_slice,1g0))
	$(call signoff_step,slice sign-off 1g2,$(call signoff_level,riu_slice,1g2))
	$(call signoff_step,top layout,$(MAKE) --no-print-directory synth-top place-top cts-top grt-top route-top eco-top final-top)
	$(call signoff_step,top sign-off 1g0,$(call signoff_level,riu,1g0))
	$(call signoff_step,top sign-off 1g2,$(call signoff_level,riu,1g2))
	$(call signoff_step,scan shift,$(MAKE) --no-print-directory scan-shift-slice scan-shift-top scan-chain-table)
	$(call signoff_step,four-state reset,$(MAKE) --no-print-directory four-state)
	$(call signoff_step,alarm latency,$(MAKE) --no-print-directory alarm-latency)
	$(call signoff_step,slvt share,$(MAKE) --no-print-directory slvt-share)
	$(call signoff_step,floorplan slice,$(MAKE) --no-print-directory check-floorplan-slice CHECK_SLICE_DEF=$(SLICE_RESULTS)/6_final.def)
	$(call signoff_step,floorplan top,$(MAKE) --no-print-directory check-floorplan-top CHECK_TOP_DEF=$(RIU_BUILD)/def/6_final.def)
	$(call signoff_step,sensor keep-out,$(MAKE) --no-print-directory check-sensor-keepout)
	$(call signoff_step,views,$(MAKE) --no-print-directory views)
	$(call signoff_step,ir drop 1g0,$(MAKE) --no-print-directory check-ir CHECK_BIN=1g0)
	$(call signoff_step,clock tree 1g0,$(MAKE) --no-print-directory check-clock-tree CHECK_BIN=1g0)
	$(call signoff_step,flat timing 1g0,$(MAKE) --no-print-directory flat-timing CHECK_BIN=1g0)
	$(call signoff_step,slice models 1g0,$(MAKE) --no-print-directory port-compare CHECK_BIN=1g0)
	$(call signoff_step,ir drop 1g2,$(MAKE) --no-print-directory check-ir CHECK_BIN=1g2)
	$(call signoff_step,clock tree 1g2,$(MAKE) --no-print-directory check-clock-tree CHECK_BIN=1g2)
	$(call signoff_step,flat timing 1g2,$(MAKE) --no-print-directory flat-timing CHECK_BIN=1g2)
	$(call signoff_step,slice models 1g2,$(MAKE) --no-print-directory port-compare CHECK_BIN=1g2)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make $@: failed steps:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@if [ -s $(SIGNOFF_OPEN) ]; then echo "make $@: every step passed; OPEN, not signed off: $$(tr '\n' ' ' < $(SIGNOFF_OPEN))"; \
	else echo "make $@: every step passed"; fi
