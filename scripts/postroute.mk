# PROJECT'S OWN POST-ROUTE CHECKS
# The sensor's keep-out on the routed top, the IR drop at the sensor's supply pins and summed over
# both levels, and the clock trees' insertion delay, skew and port-register spread at SS, TT and FF.
# Each target has a self-test that passes only when the check fails on a small bad input of
# tests/cases/postroute. Runs take two threads on cores of their own. Include this file after the
# level fragments and tools/tools.mk; every variable here is expanded only when a recipe runs, and no
# target here becomes the default goal.
POSTROUTE_GOAL    := $(.DEFAULT_GOAL)
POSTROUTE          = $(BUILD)/postroute
POSTROUTE_CASES    = tests/cases/postroute
POSTROUTE_CPUS    ?= 5-6
POSTROUTE_THREADS ?= 2
POSTROUTE_SCRIPTS  = scripts/postroute

.PHONY: postroute postroute-selftest check-sensor-keepout check-sensor-keepout-selftest check-ir \
  check-ir-selftest check-clock-tree check-clock-tree-selftest

postroute: check-sensor-keepout check-ir check-clock-tree
postroute-selftest: check-sensor-keepout-selftest check-ir-selftest check-clock-tree-selftest

# $(call postroute_must_fail,NAME,COMMAND,EXPECTED LINES): the command must exit 1 and print every
# expected line, each an extended regular expression
define postroute_must_fail
@mkdir -p $(POSTROUTE)/selftest
@$(2) > $(POSTROUTE)/selftest/$(1).log 2>&1; status=$$?; cat $(POSTROUTE)/selftest/$(1).log; \
missing=""; for line in $(3); do grep -Eq "$$line" $(POSTROUTE)/selftest/$(1).log || missing="$$missing '$$line'"; done; \
if [ $$status -eq 1 ] && [ -z "$$missing" ]; then echo "self-test $(1): PASS, the check fails on the bad input"; \
else echo "self-test $(1): FAIL, exit $$status, missing:$$missing"; exit 1; fi
endef

# SENSOR KEEP-OUT
# No instance of any kind but the macros (cells, taps, fill and decap) within 4 um of the sensor's
# outline, and no M1 to M5 wire or via over it but those of its own nets onto its own pins
KEEPOUT_DEF  ?= $(RIU_BUILD)/def/6_final.def
KEEPOUT_LEFS ?= $(RIU_LEFS)

check-sensor-keepout:
	mkdir -p $(POSTROUTE)
	set -o pipefail; python3 $(POSTROUTE_SCRIPTS)/sensor_keepout.py --def $(KEEPOUT_DEF) \
	  $(foreach lef,$(KEEPOUT_LEFS),--lef $(lef)) | tee $(POSTROUTE)/sensor_keepout.log

KEEPOUT_TEST = python3 $(POSTROUTE_SCRIPTS)/sensor_keepout.py --lef $(POSTROUTE_CASES)/tech.lef \
  --lef $(POSTROUTE_CASES)/cells.lef --lef views/riu_sensor/riu_sensor.lef --def $(POSTROUTE_CASES)

# A fill cell and a decap cell in the halo, an M1 rail, an M3 wire, a foreign wire and via reaching
# 0.02 um into the outline and a sensor net's wire 2 um past its pin must fail; so must a DEF that
# names an unknown via; the same layout without them passes
check-sensor-keepout-selftest:
	$(call postroute_must_fail,keepout_bad,$(KEEPOUT_TEST)/keepout_bad.def, \
	  'FAIL sensor cell keep-out: 2 instances' 'FAIL sensor routing keep-out: 5 shapes of 4 nets')
	$(call postroute_must_fail,keepout_unknown_via,$(KEEPOUT_TEST)/keepout_unknown_via.def, \
	  'FAIL sensor routing keep-out: cannot run')
	$(KEEPOUT_TEST)/keepout_good.def
	@echo "sensor keep-out self-test: PASS"

# IR DROP
# The voltage files of both levels' sign-off runs in CHECK_BIN, each at that bin's power
IR_TOP_DIR   ?= build/signoff/riu$(CHECK_SUFFIX)/ir
IR_SLICE_DIR ?= build/signoff/riu_slice$(CHECK_SUFFIX)/ir

check-ir:
	mkdir -p $(POSTROUTE)
	set -o pipefail; python3 $(POSTROUTE_SCRIPTS)/ir_drop.py --top $(IR_TOP_DIR) --slice $(IR_SLICE_DIR) \
	  | tee $(POSTROUTE)/ir_drop$(CHECK_SUFFIX).log

IR_TEST = python3 $(POSTROUTE_SCRIPTS)/ir_drop.py --slice $(POSTROUTE_CASES)/ir_slice --top $(POSTROUTE_CASES)

# The sensor's ground pin 1.6% up and a slice 2.57% down over both levels must fail, and a file with a
# line short of a field cannot be judged; the same files without them pass
check-ir-selftest:
	$(call postroute_must_fail,ir_bad,$(IR_TEST)/ir_top_bad, \
	  'FAIL sensor supply VSS: u_sensor 11.20 mV' 'FAIL both levels VDD: worst u_slice2 18.00 mV')
	$(call postroute_must_fail,ir_garbled,$(IR_TEST)/ir_top_garbled,'FAIL sensor supply VSS: cannot run')
	$(call postroute_must_fail,ir_missing,$(IR_TEST)/ir_top_missing,'FAIL sensor supply VDD: cannot run: no file')
	$(IR_TEST)/ir_top_good
	@echo "IR drop self-test: PASS"

# CLOCK TREES
# One session for each level and corner reads the routed database with the functional constraints,
# propagated clocks and freshly extracted wires, and writes every register and macro clock pin's
# arrival; the script then judges both levels. The slice's registers inside the top arrive at the
# top's arrival at the slice's clk pin plus the slice's own tree at the same corner, from the slice's
# session alone. The functional constraints and the port registers' band, 5% of the period, are
# those of CHECK_BIN.
CLOCK_DIR        = $(POSTROUTE)/clock$(CHECK_SUFFIX)
CLOCK_SLICE_DB  ?= $(SLICE_RESULTS)/6_final.odb
CLOCK_TOP_DB    ?= $(RIU_RESULTS)/6_final.odb
CLOCK_RULES      = $(ASAP7_DIR)/rcx_patterns.rules
CLOCK_CORNERS    = SS TT FF
CLOCK_SLICE_LIBERTY.SS = $(SLICE_SLOW_LIBERTY)
CLOCK_SLICE_LIBERTY.TT = $(SLICE_TYPICAL_LIBERTY)
CLOCK_SLICE_LIBERTY.FF = $(SLICE_FAST_LIBERTY)
CLOCK_TOP_LIBERTY.SS = $(RIU_LIBS)
CLOCK_TOP_LIBERTY.TT = $(call asap7_libs,TT) $(RIU_SRAM_LIB) \
  $(firstword $(wildcard $(RIU_SLICE_VIEWS)/riu_slice_tt*.lib) $(RIU_SLICE_LIB)) \
  $(firstword $(wildcard $(ROOT)/views/riu_sensor/riu_sensor_tt*.lib) $(RIU_SENSOR_LIB))
CLOCK_TOP_LIBERTY.FF = $(RIU_LIBS_FAST)

# $(call clock_session,LEVEL,CORNER,DATABASE,SDC,LIBERTY,SKIPPED PORTS,SLICES,OUT)
# Ports left out of the port registers: the scan enable and test mode, constants in functional mode,
# and at the top rst_n, whose bound ignores the clock latency
define clock_session
@mkdir -p $(dir $(8)) && rm -f $(8)
@echo "clock arrivals: $(1) $(2) from $(3)"
@test -f $(3) || { echo "clock arrivals: no database $(3)"; exit 1; }
@CLOCK_LIBERTY='$(5)' CLOCK_DB=$(3) CLOCK_LEF= CLOCK_NETLIST= CLOCK_TOP= CLOCK_SDC=$(4) \
CLOCK_PARASITICS=extract CLOCK_RULES=$(CLOCK_RULES) CLOCK_CLOCKS='$(if $(filter riu,$(1)),clk hclk,clk)' \
CLOCK_SKIP_PORTS='$(6)' CLOCK_SLICES='$(7)' CLOCK_SLICE_SKIP_PINS='scan_en test_mode' \
CLOCK_OUT=$(8) CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) \
$(LAYOUT_SCRIPT) $(POSTROUTE_SCRIPTS)/clock_arrivals.tcl > $(basename $(8)).log 2>&1 \
  || { tail -20 $(basename $(8)).log; exit 1; }

endef

check-clock-tree: TOOL_CPUS = $(POSTROUTE_CPUS)
check-clock-tree: TOOL_THREADS = $(POSTROUTE_THREADS)
check-clock-tree:
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_session,riu_slice,$(corner),$(CLOCK_SLICE_DB),$(SLICE_FUNC_SDC.$(CHECK_BIN)),\
	  $(CLOCK_SLICE_LIBERTY.$(corner)),scan_en test_mode,,$(CLOCK_DIR)/slice_$(corner).tsv))
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_session,riu,$(corner),$(CLOCK_TOP_DB),$(TOP_FUNC_SDC.$(CHECK_BIN)),\
	  $(CLOCK_TOP_LIBERTY.$(corner)),rst_n scan_en test_mode,u_slice0 u_slice1 u_slice2 u_slice3,$(CLOCK_DIR)/top_$(corner).tsv))
	set -o pipefail; python3 $(POSTROUTE_SCRIPTS)/clock_tree.py --period-ps $(BIN_PERIOD_PS.$(CHECK_BIN)) \
	  $(foreach corner,$(CLOCK_CORNERS),--slice $(corner)=$(CLOCK_DIR)/slice_$(corner).tsv --top $(corner)=$(CLOCK_DIR)/top_$(corner).tsv) \
	  | tee $(POSTROUTE)/clock_tree$(CHECK_SUFFIX).log

# A slice of four flops whose port register hangs eight buffers behind the others must fail on its
# port-register spread and on the stated insertion delay; the session reads the netlist unplaced
CLOCK_SELFTEST = $(POSTROUTE)/clock_selftest

check-clock-tree-selftest: TOOL_CPUS = $(POSTROUTE_CPUS)
check-clock-tree-selftest: TOOL_THREADS = $(POSTROUTE_THREADS)
check-clock-tree-selftest:
	mkdir -p $(CLOCK_SELFTEST)
	rm -f $(CLOCK_SELFTEST)/slice_SS.tsv
	CLOCK_LIBERTY='$(call asap7_libs,SS)' CLOCK_DB= CLOCK_LEF='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)' \
	CLOCK_NETLIST=$(POSTROUTE_CASES)/clock_bad.v CLOCK_TOP=riu_slice CLOCK_SDC=$(POSTROUTE_CASES)/clock_bad.sdc \
	CLOCK_PARASITICS=none CLOCK_RULES= CLOCK_CLOCKS=clk CLOCK_SKIP_PORTS='scan_en test_mode' CLOCK_SLICES= CLOCK_SLICE_SKIP_PINS= \
	CLOCK_OUT=$(CLOCK_SELFTEST)/slice_SS.tsv CLOCK_LEVEL=riu_slice CLOCK_CORNER=SS \
	$(LAYOUT_SCRIPT) $(POSTROUTE_SCRIPTS)/clock_arrivals.tcl > $(CLOCK_SELFTEST)/slice_SS.log 2>&1 \
	  || { tail -20 $(CLOCK_SELFTEST)/slice_SS.log; exit 1; }
	$(call postroute_must_fail,clock_bad,python3 $(POSTROUTE_SCRIPTS)/clock_tree.py --slice SS=$(CLOCK_SELFTEST)/slice_SS.tsv, \
	  'FAIL slice port registers clk SS: 2 port registers' 'FAIL slice insertion delay SS: 4 register')
	@echo "clock tree self-test: PASS"

.DEFAULT_GOAL := $(POSTROUTE_GOAL)
