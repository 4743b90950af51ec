# Gregale-RIU build: synthesis, layout, views, models and sign-off
SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all help
all: help

help:
	@echo "targets: test, model, synth-slice, place-slice, slice, synth-top, place-top, top, views, signoff"

include tools/tools.mk
include flow/riu_slice/slice.mk
include flow/riu/top.mk
include model/model.mk
include scripts/checks.mk
include tools/equivalence.mk
include scripts/verify.mk

# CONTINUOUS INTEGRATION
# The README's test command: the model and check tests, the bench at both levels with coverage
# and mutants, the slice through placement with its gate, floorplan check and equivalence, and the
# early sign-off of both levels
CI := build/ci
SIGNOFF_CORES ?= 6

.PHONY: test test-units test-function test-flow test-early
test: test-units test-function test-flow test-early

test-units:
	python3 -m pytest -q -p no:cacheprovider model scripts

# The two levels' benches build and run side by side
test-function:
	mkdir -p $(CI)
	signoff run signoff/riu_slice.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI)/riu_slice_function > $(CI)/riu_slice_function.log 2>&1 & slice=$$!; \
	signoff run signoff/riu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/riu_function > $(CI)/riu_function.log 2>&1; top=$$?; \
	wait $$slice; slice=$$?; \
	cat $(CI)/riu_slice_function.log $(CI)/riu_function.log; \
	test $$slice -eq 0 && test $$top -eq 0

test-flow: place-slice
	GATE_DB=$(SLICE_RESULTS)/3_place.odb $(LAYOUT_SCRIPT) flow/common/place_gate.tcl
	$(MAKE) --no-print-directory check-floorplan-slice
	$(MAKE) --no-print-directory equiv-slice

test-early: place-slice
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/riu_slice.toml --early $(SLICE_RESULTS)/3_place.def -j $(SIGNOFF_CORES) --out $(CI)/riu_slice_early
	signoff run signoff/riu.toml --early build/riu/synth/riu.v -j $(SIGNOFF_CORES) --out $(CI)/riu_early
