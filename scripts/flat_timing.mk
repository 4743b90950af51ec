# FLAT TIMING ACROSS BOTH LEVELS
# The top's final netlist is linked with the slice's in each of its four instances, and the
# slice's SPEF is read once for each instance by its path. Both SPEFs are the ones that the views
# and the hand-off bundle carry, extracted from the final DEFs as sign-off extracts them (slice-views
# and top-views), so flat timing runs after make views. The three corners run side by side on
# cores of their own, each corner's two modes one after the other. The functional mode takes the
# constraints of CHECK_BIN. Include this file after the level fragments and tools/tools.mk.
FLAT               := $(BUILD)/flat$(CHECK_SUFFIX)
FLAT_TOP_NETLIST   ?= $(RIU_RESULTS)/6_final.v
FLAT_TOP_SPEF      ?= $(RIU_SPEF)
FLAT_SLICE_NETLIST ?= $(abspath $(SLICE_RESULTS)/6_final.v)
FLAT_SLICE_SPEF    ?= $(abspath $(SLICE_SPEF))
FLAT_SLICES        := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_MODES         := func shift
FLAT_CORNERS       := SS TT FF
FLAT_THREADS       ?= 2
FLAT_CPUS.SS       ?= 0-1
FLAT_CPUS.TT       ?= 2-3
FLAT_CPUS.FF       ?= 4-5

# The memories have a typical view only; the sensor has one for each corner
FLAT_SENSOR_LIB.SS := $(ROOT)/views/riu_sensor/riu_sensor_ss.lib
FLAT_SENSOR_LIB.TT := $(ROOT)/views/riu_sensor/riu_sensor_tt.lib
FLAT_SENSOR_LIB.FF := $(ROOT)/views/riu_sensor/riu_sensor_ff.lib
flat_liberty = $(call asap7_libs,$(1)) $(RIU_SRAM_LIB) $(ASAP7_MACRO_LIBS) $(FLAT_SENSOR_LIB.$(1))

FLAT_JUDGE = python3 scripts/flat_timing.py
FLAT_JUDGE_OPTIONS = --sessions $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode):$(corner))) \
  --slices $(FLAT_SLICES) --allow scripts/flat_timing_allow.txt

.PHONY: flat-timing flat-timing-sessions flat-timing-selftest

# The judge fails on negative slack, a session that crashed or did not finish, a missing figure, a
# driver with loads but no parasitics, an input that changed since it was timed, or an unconstrained
# endpoint that scripts/flat_timing_allow.txt does not list with its reason
flat-timing: flat-timing-sessions
	$(FLAT_JUDGE) judge --dir $(FLAT) $(FLAT_JUDGE_OPTIONS) --summary $(FLAT)/summary.txt \
	  --input top_netlist=$(FLAT_TOP_NETLIST) --input top_spef=$(FLAT_TOP_SPEF) \
	  --input slice_netlist=$(FLAT_SLICE_NETLIST) --input slice_spef=$(FLAT_SLICE_SPEF) \
	  $(foreach mode,$(FLAT_MODES),--input sdc_$(mode)=$(ROOT)/$(call top_mode_sdc,$(mode)))

# Every session runs again each time, so the figures always belong to the files as they are
flat-timing-sessions:
	@mkdir -p $(FLAT)
	@$(foreach corner,$(FLAT_CORNERS),( $(foreach mode,$(FLAT_MODES),$(call flat_session,$(mode),$(corner));) ) & ) wait

# $(call flat_session,MODE,CORNER): the exit status and the wall time go beside the results,
# and a failed session stops nothing, since the judge reports it
define flat_session
rm -rf $(FLAT)/$(1)_$(2) && mkdir -p $(FLAT)/$(1)_$(2) && start=$$(date +%s) && \
{ FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(call top_mode_sdc,$(1)) FLAT_ROOT=$(ROOT) FLAT_OUT=$(FLAT)/$(1)_$(2) \
  FLAT_LIBERTY='$(call flat_liberty,$(2))' FLAT_SLICES='$(FLAT_SLICES)' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  $(let TOOL_CPUS TOOL_THREADS,$(FLAT_CPUS.$(2)) $(FLAT_THREADS),$(LAYOUT_SCRIPT)) scripts/flat_timing.tcl \
  > $(FLAT)/$(1)_$(2)/session.log 2>&1; status=$$?; } && \
echo "$$status $$(( $$(date +%s) - start ))" > $(FLAT)/$(1)_$(2)/exit_status && \
echo "flat timing: $(1) $(2) ended with exit $$status after $$(( $$(date +%s) - start )) s"
endef

# SELF-TEST
# The judge must pass the good set of tests/cases/flat_timing and fail each bad case laid over it
# (negative slack, a missing, crashed or unfinished session, unannotated drivers, an unlisted or
# uncounted unconstrained endpoint, an allowance that matches nothing) for its reason
flat-timing-selftest:
	$(FLAT_JUDGE) selftest --cases tests/cases/flat_timing --dir $(FLAT)/selftest $(FLAT_JUDGE_OPTIONS)
