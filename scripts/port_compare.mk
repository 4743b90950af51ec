# SLICE PORTS: LIBERTY MODEL AGAINST FLAT TIMING
# For each slice instance and pin, the worst setup and hold slack of the paths through it, once in
# the top's timing with the slices as their Liberty models and once flat (the slices' netlists
# with their SPEF read under each path), on the top's hand-off SPEF, at SS and FF, both with the
# top's constraints of CHECK_BIN as its own timing resolves them (scripts/port_compare.tcl). The judge fails
# on a difference beyond 5 ps that the allow-list does not name with its cause. Set
# COMPARE_SLICE_VIEWS to another views folder (and COMPARE_DIR) to judge older models. Include
# this file after the level fragments, tools/tools.mk and flow/handoff.mk.
COMPARE_DIR          ?= $(BUILD)/port_compare$(CHECK_SUFFIX)
COMPARE_SLICE_VIEWS  ?= $(SLICE_VIEWS)
COMPARE_TOP_NETLIST  ?= $(RIU_RESULTS)/6_final.v
COMPARE_TOP_SPEF     ?= $(RIU_SPEF)
COMPARE_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
COMPARE_SLICE_SPEF   ?= $(SLICE_SPEF)
COMPARE_ALLOW        ?= scripts/port_compare_allow.txt
COMPARE_MODES        ?= func shift
COMPARE_CORNERS      := SS FF
COMPARE_SLICES       := u_slice0 u_slice1 u_slice2 u_slice3
COMPARE_TOLERANCE_PS := 5
COMPARE_THREADS      ?= 2
COMPARE_CPUS.SS      ?= 0-1
COMPARE_CPUS.FF      ?= 2-3
kit_corner_lower = $(patsubst SS,ss,$(patsubst TT,tt,$(patsubst FF,ff,$(1))))

# The slice's clock pin carries the tree, not data
COMPARE_SKIP_PINS := clk

# The top's cells, memories and sensor at the corner; the model session adds the slice's model,
# and the flat one the slice's memories
compare_liberty.model = $(call asap7_libs,$(1)) $(RIU_SRAM_LIB) $(FLAT_SENSOR_LIB.$(1)) \
  $(COMPARE_SLICE_VIEWS)/riu_slice_$(call kit_corner_lower,$(1)).lib
compare_liberty.flat = $(call asap7_libs,$(1)) $(RIU_SRAM_LIB) $(ASAP7_MACRO_LIBS) $(FLAT_SENSOR_LIB.$(1))

COMPARE_JUDGE = python3 scripts/port_compare.py
COMPARE_JUDGE_OPTIONS = --modes $(COMPARE_MODES) --corners $(COMPARE_CORNERS) --slices $(COMPARE_SLICES) \
  --tolerance-ps $(COMPARE_TOLERANCE_PS)

.PHONY: port-compare port-compare-sessions port-compare-selftest

port-compare: port-compare-sessions
	$(COMPARE_JUDGE) judge --dir $(COMPARE_DIR) $(COMPARE_JUDGE_OPTIONS) --allow $(COMPARE_ALLOW) \
	  --table $(COMPARE_DIR)/table.tsv

# The two corners run side by side on cores of their own, each corner's sessions one after another:
# the flat session reads the constraints that the model session wrote
port-compare-sessions:
	@for file in $(COMPARE_TOP_NETLIST) $(COMPARE_TOP_SPEF) $(COMPARE_SLICE_NETLIST) $(COMPARE_SLICE_SPEF) \
	  $(foreach corner,$(COMPARE_CORNERS),$(COMPARE_SLICE_VIEWS)/riu_slice_$(call kit_corner_lower,$(corner)).lib); do \
	  test -f $$file || { echo "port-compare: no $$file"; exit 1; }; done
	@mkdir -p $(COMPARE_DIR)
	@$(foreach corner,$(COMPARE_CORNERS),( $(foreach mode,$(COMPARE_MODES),$(foreach kind,model flat,\
	  $(call compare_session,$(kind),$(mode),$(corner));)) ) & ) wait

# $(call compare_session,KIND,MODE,CORNER): the exit status and wall time go beside the table, and
# a failed session stops nothing, since the judge reports it
define compare_session
mkdir -p $(COMPARE_DIR)/$(2)_$(3) && rm -f $(COMPARE_DIR)/$(2)_$(3)/$(1).* && start=$$(date +%s) && \
{ COMPARE_KIND=$(1) COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_ROOT=$(ROOT) \
  COMPARE_SDC=$(if $(filter model,$(1)),$(call top_mode_sdc,$(2)),$(COMPARE_DIR)/$(2)_$(3)/model.sdc) \
  COMPARE_WRITE_SDC=$(COMPARE_DIR)/$(2)_$(3)/model.sdc \
  COMPARE_OUT=$(COMPARE_DIR)/$(2)_$(3)/$(1).tsv COMPARE_LIBERTY='$(call compare_liberty.$(1),$(3))' \
  COMPARE_SLICES='$(COMPARE_SLICES)' COMPARE_SKIP_PINS='$(COMPARE_SKIP_PINS)' \
  COMPARE_TOP_NETLIST=$(abspath $(COMPARE_TOP_NETLIST)) COMPARE_TOP_SPEF=$(abspath $(COMPARE_TOP_SPEF)) \
  COMPARE_SLICE_NETLIST=$(abspath $(COMPARE_SLICE_NETLIST)) COMPARE_SLICE_SPEF=$(abspath $(COMPARE_SLICE_SPEF)) \
  $(let TOOL_CPUS TOOL_THREADS,$(COMPARE_CPUS.$(3)) $(COMPARE_THREADS),$(LAYOUT_SCRIPT)) scripts/port_compare.tcl \
  > $(COMPARE_DIR)/$(2)_$(3)/$(1).log 2>&1; status=$$?; } && \
echo "$$status $$(( $$(date +%s) - start ))" > $(COMPARE_DIR)/$(2)_$(3)/$(1).status && \
echo "port comparison: $(1) $(2) $(3) ended with exit $$status after $$(( $$(date +%s) - start )) s"
endef

# SELF-TEST
# A written good set must pass and each damaged copy fail for its reason (a slack shifted past the
# tolerance, a listed shift with and without its reason, an allowance that matches nothing, a pin
# missing or untimed on one side, an unfinished, crashed, garbled or missing session). With
# COMPARE_SELFTEST_BASE=DIR, the good set is a copy of that run's sessions.
COMPARE_SELFTEST_BASE ?=
port-compare-selftest:
	$(COMPARE_JUDGE) selftest $(COMPARE_JUDGE_OPTIONS) $(if $(COMPARE_SELFTEST_BASE),--base $(COMPARE_SELFTEST_BASE))

# PORT BUDGETS IN TWO TIMERS
# The top timed as sign-off times it (slice models, hand-off SPEF) at SS and FF in the func mode,
# once in the router's timer and once in OpenSTA, the timer that sign-off runs, with the worst
# path of each port of BUDGET_PORTS, setup and hold, and the register that each counts the port's
# budget from (scripts/budget_timers.tcl). It judges nothing; it explains why flat timing's port
# slack differs from sign-off's.
BUDGET_DIR   ?= $(BUILD)/budget_timers$(CHECK_SUFFIX)
BUDGET_PORTS ?= edge_valid smp_ready uniq_valid
BUDGET_MODE  ?= func

.PHONY: budget-timers
budget-timers:
	@mkdir -p $(BUDGET_DIR)
	@$(foreach corner,$(COMPARE_CORNERS),$(foreach timer,router opensta,\
	  ( $(call budget_session,$(timer),$(corner)) ) & )) wait
	@printf 'timer\tcorner\tport\tcheck\tslack_ps\treconvergence_ps\tcapture_pin\tcapture_time_ps\n' > $(BUDGET_DIR)/table.tsv
	@for timer in router opensta; do for corner in $(COMPARE_CORNERS); do \
	  file=$(BUDGET_DIR)/$${timer}_$$corner/budget.tsv; \
	  test -f $$file && grep -q '^status	done' $$file || { echo "budget-timers: $$timer $$corner did not finish"; exit 1; }; \
	  awk -F'\t' -v t=$$timer -v c=$$corner '$$1 == "path" { print t "\t" c "\t" $$2 "\t" $$3 "\t" $$4 "\t" $$5 "\t" $$6 "\t" $$7 }' $$file \
	    >> $(BUDGET_DIR)/table.tsv; done; done
	@column -t -s '	' $(BUDGET_DIR)/table.tsv

budget_command.router  = $(let TOOL_CPUS TOOL_THREADS,$(COMPARE_CPUS.$(1)) 1,$(LAYOUT_SCRIPT))
budget_command.opensta = $(let TOOL_CPUS,$(COMPARE_CPUS.$(1)),$(STA_SCRIPT))

# $(call budget_session,TIMER,CORNER)
define budget_session
rm -rf $(BUDGET_DIR)/$(1)_$(2) && mkdir -p $(BUDGET_DIR)/$(1)_$(2) && \
BUDGET_TIMER=$(1) BUDGET_MODE=$(BUDGET_MODE) BUDGET_CORNER=$(2) BUDGET_ROOT=$(ROOT) \
BUDGET_SDC=$(call top_mode_sdc,$(BUDGET_MODE)) BUDGET_OUT=$(abspath $(BUDGET_DIR)/$(1)_$(2)) \
BUDGET_LIBERTY='$(call compare_liberty.model,$(2))' BUDGET_PORTS='$(BUDGET_PORTS)' \
BUDGET_TOP_NETLIST=$(abspath $(COMPARE_TOP_NETLIST)) BUDGET_TOP_SPEF=$(abspath $(COMPARE_TOP_SPEF)) \
$(call budget_command.$(1),$(2)) scripts/budget_timers.tcl > $(BUDGET_DIR)/$(1)_$(2)/session.log 2>&1; \
echo "budget timers: $(1) $(2) ended with exit $$?"
endef
