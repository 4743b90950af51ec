# HAND-OFF VIEWS
# What chip integration takes of each level, from its routed database: the GDS, an abstract LEF, a
# Liberty model for each corner (each written in a session of its own, from constraints without
# port drivers), the final netlist, its SPEF and standalone constraints for each mode and corner.
# The sensor's views come as the top was built with them, and the slice's views are the ones that
# the top was built with. MANIFEST and SHA256SUMS list the files. make views then runs the bundle's
# checks (scripts/handoff/checks.mk) and fails with them.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LEVELS := riu_slice riu
# func_1g2 is the functional mode of the 1.2 GHz bin
HANDOFF_MODES := func shift func_1g2
HANDOFF_CORNERS := ss tt ff
kit_corner = $(patsubst ss,SS,$(patsubst tt,TT,$(patsubst ff,FF,$(1))))

RIU_VIEWS := $(RIU_BUILD)/views_final
RIU_SENSOR_LIB_TYPICAL := $(ROOT)/views/riu_sensor/riu_sensor_tt.lib
RIU_TYPICAL_LIBS := $(call asap7_libs,TT) $(RIU_SRAM_LIB) $(RIU_SLICE_VIEWS)/riu_slice_tt.lib \
  $(RIU_SENSOR_LIB_TYPICAL)

# FINAL LAYOUTS AND WHAT THEY WERE TIMED WITH
HANDOFF_DEF.riu_slice := $(SLICE_RESULTS)/6_final.def
HANDOFF_DEF.riu := $(RIU_BUILD)/def/6_final.def
HANDOFF_LEF.riu_slice := $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS)
HANDOFF_LEF.riu := $(RIU_LEFS)
HANDOFF_LIBERTY.riu_slice.ss := $(SLICE_SLOW_LIBERTY)
HANDOFF_LIBERTY.riu_slice.tt := $(SLICE_TYPICAL_LIBERTY)
HANDOFF_LIBERTY.riu_slice.ff := $(SLICE_FAST_LIBERTY)
HANDOFF_LIBERTY.riu.ss := $(RIU_LIBS)
HANDOFF_LIBERTY.riu.tt := $(RIU_TYPICAL_LIBS)
HANDOFF_LIBERTY.riu.ff := $(RIU_LIBS_FAST)

# The timer's sessions read copies of the kit's sequential Liberty in which the clock gates pass the
# clock with their scan enable held high (flow/common/clock_gate_liberty.py); with the kit's own, the
# registers behind the gates are unclocked in the shift mode
HANDOFF_LIBERTY_COPIES := $(HANDOFF_WORK)/liberty
handoff_timer_libs = $(foreach lib,$(1),$(if $(findstring /asap7sc7p5t_SEQ_,$(lib)),$(HANDOFF_LIBERTY_COPIES)/$(notdir $(lib)),$(lib)))

# The project's constraints of each mode, as the sign-off configurations list them
HANDOFF_SDC.riu_slice.func := sdc/riu_slice.sdc sdc/riu_slice_func.sdc
HANDOFF_SDC.riu_slice.shift := sdc/riu_slice_shift.sdc
HANDOFF_SDC.riu_slice.func_1g2 := sdc/riu_slice_1g2.sdc sdc/riu_slice_func.sdc
HANDOFF_SDC.riu.func := sdc/riu_func.sdc
HANDOFF_SDC.riu.shift := sdc/riu_shift.sdc
HANDOFF_SDC.riu.func_1g2 := sdc/riu_1g2_func.sdc

.PHONY: views top-views top-lef handoff-bundle handoff-liberty

views: top-views
	$(MAKE) --no-print-directory handoff-bundle
	$(MAKE) --no-print-directory views-check

# The top's models are timed on riu.spef, extracted once from the final DEF as sign-off extracts
# it; the bundle copies that same file
RIU_SPEF := $(RIU_VIEWS)/riu.spef
top-views:
	mkdir -p $(RIU_VIEWS)
	rm -f $(RIU_VIEWS)/*.spef
	grep -v set_driving_cell sdc/riu_func.sdc > $(RIU_VIEWS)/riu_views.sdc
	$(call top_lef)
	@echo "parasitics: riu"
	@$(call extract_level,riu,$(RIU_SPEF)) > $(RIU_VIEWS)/extract.log 2>&1
	$(call top_model,ss,$(RIU_LIBS))
	$(call top_model,tt,$(RIU_TYPICAL_LIBS))
	$(call top_model,ff,$(RIU_LIBS_FAST))

# The abstract alone, which an ECO's views are held to (HANDOFF_KEPT_LEF in the views check)
top-lef:
	mkdir -p $(RIU_VIEWS)
	$(call top_lef)

top_lef = VIEW_DB=$(RIU_RESULTS)/6_final.odb VIEW_LEF=$(RIU_VIEWS)/riu.lef \
  $(LAYOUT_SCRIPT) flow/common/abstract.tcl > $(RIU_VIEWS)/lef.log 2>&1

# $(call top_model,CORNER,LIBERTY)
define top_model
@echo "timing model: riu $(1)"
@VIEW_DB=$(RIU_RESULTS)/6_final.odb VIEW_SDC=$(RIU_VIEWS)/riu_views.sdc VIEW_ROUTED=1 VIEW_SPEF=$(RIU_SPEF) \
VIEW_LIBERTY='$(2)' VIEW_MODEL=$(RIU_VIEWS)/riu_$(1).lib VIEW_CELL=riu \
$(LAYOUT_SCRIPT) flow/common/model.tcl > $(RIU_VIEWS)/model_$(1).log 2>&1
endef

# The bundle. Layouts, netlists, abstracts, models and SPEF are copied. Each level's SPEF is the one
# that its models were timed on, extracted from the final DEF by OpenROAD with the kit's rules and
# the platform's via resistances, as sign-off extracts it (the router's own extraction reads some
# nets lighter); the constraints are written from the final layout with that SPEF, one session for
# each level, mode and corner.
handoff-bundle:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)/logs
	mkdir -p $(HANDOFF)/riu_slice $(HANDOFF)/riu $(HANDOFF)/riu_sensor $(HANDOFF_WORK)/logs
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/riu_slice/riu_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/riu_slice/riu_slice.v
	cp $(SLICE_VIEWS)/riu_slice.lef $(SLICE_VIEWS)/riu_slice_ss.lib $(SLICE_VIEWS)/riu_slice_tt.lib \
	  $(SLICE_VIEWS)/riu_slice_ff.lib $(HANDOFF)/riu_slice/
	cp $(RIU_RESULTS)/6_final.gds $(HANDOFF)/riu/riu.gds
	cp $(RIU_RESULTS)/6_final.v $(HANDOFF)/riu/riu.v
	cp $(RIU_VIEWS)/riu.lef $(RIU_VIEWS)/riu_ss.lib $(RIU_VIEWS)/riu_tt.lib $(RIU_VIEWS)/riu_ff.lib $(HANDOFF)/riu/
	cp $(RIU_SENSOR_LEF) $(RIU_SENSOR_LIB) $(RIU_SENSOR_LIB_TYPICAL) $(RIU_SENSOR_LIB_FAST) \
	  views/riu_sensor/riu_sensor_model.sv views/riu_sensor/riu_sensor_stim.sv $(HANDOFF)/riu_sensor/
	$(MAKE) --no-print-directory handoff-liberty
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_spef,$(level)) && ) true
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_sdc,$(level),$(mode),$(corner)) && ))) true
	python3 flow/common/manifest.py --bundle $(HANDOFF) --repository $(ROOT)
	cd $(HANDOFF) && find * -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	cat $(HANDOFF)/MANIFEST

handoff-liberty:
	python3 flow/common/clock_gate_liberty.py --out $(HANDOFF_LIBERTY_COPIES) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(foreach lib,$(call asap7_libs,$(call kit_corner,$(corner))),\
	    $(if $(findstring /asap7sc7p5t_SEQ_,$(lib)),$(lib))))

# $(call extract_level,LEVEL,SPEF): the level's final DEF extracted as sign-off extracts it
extract_level = EXTRACT_LEF='$(HANDOFF_LEF.$(1))' EXTRACT_DEF=$(HANDOFF_DEF.$(1)) EXTRACT_SPEF=$(2) \
  EXTRACT_UNITS_LIBERTY=$(ASAP7_EXTRACT_UNITS_LIBERTY) $(OPENROAD_SCRIPT) flow/common/extract.tcl

# $(call handoff_spef,LEVEL): the SPEF that the level's models were timed on. It must be newer
# than the final DEF, so that a layout made again without its views fails here.
HANDOFF_SPEF.riu_slice := $(SLICE_SPEF)
HANDOFF_SPEF.riu := $(RIU_SPEF)
handoff_spef = echo "parasitics: $(1) from $(HANDOFF_SPEF.$(1))" && \
  test -f $(HANDOFF_SPEF.$(1)) && test $(HANDOFF_SPEF.$(1)) -nt $(HANDOFF_DEF.$(1)) && \
  cp $(HANDOFF_SPEF.$(1)) $(HANDOFF)/$(1)/$(1).spef && \
  cp $(dir $(HANDOFF_SPEF.$(1)))extract.log $(HANDOFF_WORK)/logs/extract_$(1).log

# $(call handoff_sdc,LEVEL,MODE,CORNER)
handoff_sdc = echo "constraints: $(1) $(2) $(3)" && \
  SDC_LEF='$(HANDOFF_LEF.$(1))' SDC_LIBERTY='$(call handoff_timer_libs,$(HANDOFF_LIBERTY.$(1).$(3)))' SDC_DEF=$(HANDOFF_DEF.$(1)) \
  SDC_SPEF=$(HANDOFF)/$(1)/$(1).spef SDC_ROOT=$(ROOT) SDC_PROJECT='$(HANDOFF_SDC.$(1).$(2))' \
  SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNER=$(call kit_corner,$(3)) SDC_OUT=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
  $(OPENROAD_SCRIPT) flow/common/constraints.tcl > $(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$(3).log 2>&1
