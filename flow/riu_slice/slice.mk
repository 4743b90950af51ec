include flow/common/asap7.mk
include flow/common/bins.mk
include tools/riu_slice_layout.mk

# RIU SLICE
SLICE_BUILD    := build/riu_slice
SLICE_SYNTH    ?= $(SLICE_BUILD)/synth
SLICE_VIEWS    := $(SLICE_BUILD)/views
SLICE_REPORTS  := $(SLICE_BUILD)/reports
SLICE_CONFIG   := flow/riu_slice/config.mk
SLICE_RESULTS  := $(SLICE_BUILD)/orfs/results/asap7/riu_slice/base
SLICE_RTL_LIST ?= designs/riu_slice.json
SLICE_SOURCES  ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(SLICE_RTL_LIST)'))['files']))")
SLICE_SDC      := $(SLICE_FUNC_SDC.$(LAYOUT_BIN))

# INGRESS_DEPTH=N overrides the RTL's default
INGRESS_DEPTH ?=
SLICE_DEPTHS  ?= 4 8 12 16

SLICE_SLOW_LIBERTY := $(call asap7_libs,SS) $(ASAP7_MACRO_LIBS)
SLICE_TYPICAL_LIBERTY := $(call asap7_libs,TT) $(ASAP7_MACRO_LIBS)
SLICE_FAST_LIBERTY := $(call asap7_libs,FF) $(ASAP7_MACRO_LIBS)

.PHONY: synth-slice slice-depths place-slice slice-reports slice-pictures slice-views slice \
  cts-slice grt-slice route-slice final-slice slice-model-selftest

slice: place-slice slice-views

# SYNTHESIS
synth-slice: $(SLICE_SYNTH)/riu_slice.v

$(SLICE_SYNTH)/riu_slice.v: $(SLICE_RTL_LIST) $(SLICE_SOURCES) $(SLICE_SDC) tools/synth.tcl flow/common/asap7.mk
	$(call synthesis,riu_slice,$(SLICE_SOURCES),$(SLICE_SDC),$(SLICE_SYNTH),$(if $(INGRESS_DEPTH),INGRESS_DEPTH=$(INGRESS_DEPTH)),$(SLICE_SLOW_LIBERTY),$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS),$(ASAP7_DONT_USE_SYNTH))
	python3 flow/common/cell_counts.py $@ > $(SLICE_SYNTH)/counts.txt
	cat $(SLICE_SYNTH)/counts.txt

# Cell counts for each ingress depth the plan allows, one synthesis after the other
slice-depths:
	for depth in $(SLICE_DEPTHS); do \
	  $(MAKE) --no-print-directory synth-slice INGRESS_DEPTH=$$depth SLICE_SYNTH=$(SLICE_BUILD)/depth_$$depth || exit 1; \
	done
	for depth in $(SLICE_DEPTHS); do echo "INGRESS_DEPTH $$depth: $$(head -1 $(SLICE_BUILD)/depth_$$depth/counts.txt)"; done

# LAYOUT
# Floorplan (macros, taps, grid), scan swap, then global placement, scan stitch, repair of
# slew and load, and detailed placement. The flow's make is told that the netlist is old, so
# a new netlist or SDC restarts it here from the first stage; a stage is also made again, with
# all after it, when one of its scripts is newer than its database; FROM=STAGE makes it again
# from that stage on.
SLICE_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp
SLICE_SCRIPTS.2_1_floorplan        := flow/riu_slice/pins.tcl
SLICE_SCRIPTS.2_2_floorplan_macro  := flow/riu_slice/macros.tcl
SLICE_SCRIPTS.2_4_floorplan_pdn    := flow/riu_slice/pdn.tcl flow/riu_slice/floorplan_done.tcl
SLICE_SCRIPTS.3_1_place_gp_skip_io := flow/riu_slice/scan_swap.tcl flow/common/scan_swap.tcl
SLICE_SCRIPTS.3_3_place_gp         := flow/riu_slice/scan_stitch.tcl flow/common/scan_stitch.tcl

SLICE_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(SLICE_CONFIG) DONT_USE_CELLS="$(ASAP7_DONT_USE_LAYOUT)" SDC_FILE=$(SLICE_SDC) \
  SLICE_CTS_TOOL_ARGS="$(SLICE_CTS_TOOL_ARGS)" \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

place-slice: $(SLICE_SYNTH)/riu_slice.v
	mkdir -p $(SLICE_RESULTS) $(SLICE_REPORTS)
	cmp -s $< $(SLICE_RESULTS)/1_2_yosys.v || { cp $< $(SLICE_RESULTS)/1_2_yosys.v; rm -f $(SLICE_RESULTS)/1_synth.odb; }
	cmp -s $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc || { cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc; rm -f $(SLICE_RESULTS)/1_synth.odb; }
	$(foreach stage,$(SLICE_STAGES),$(if $(SLICE_SCRIPTS.$(stage)),\
	  if [ -n "$$(find $(SLICE_SCRIPTS.$(stage)) -newer $(SLICE_RESULTS)/$(stage).odb 2>/dev/null)" ]; then \
	    rm -f $(SLICE_RESULTS)/$(stage).odb; fi;))
	$(if $(FROM),rm -f $(SLICE_RESULTS)/$(FROM).odb)
	$(SLICE_ORFS) $(SLICE_RESULTS)/3_place.odb > $(SLICE_BUILD)/place.log 2>&1
	$(MAKE) --no-print-directory slice-reports

# Reports and DEF of the three saved stages: floorplan, scan swap, placement
slice-reports:
	$(call slice_report,floorplan,2_floorplan,0)
	$(call slice_report,scan,3_1_place_gp_skip_io,0)
	$(call slice_report,place,3_place,1)
	cat $(SLICE_REPORTS)/place.summary

# $(call slice_report,NAME,DATABASE,PLACED)
define slice_report
@echo "report: $(1) from $(2).odb"
@REPORT_STAGE=$(1) REPORT_DIR=$(SLICE_REPORTS) REPORT_DB=$(SLICE_RESULTS)/$(2).odb \
REPORT_DEF=$(SLICE_RESULTS)/$(2).def REPORT_PLACED=$(3) REPORT_LIBERTY='$(SLICE_SLOW_LIBERTY)' \
REPORT_SDC='$(SLICE_SDC) sdc/riu_slice_func.sdc' \
$(LAYOUT_SCRIPT) flow/riu_slice/report.tcl > $(SLICE_REPORTS)/$(1).log 2>&1
endef

# CLOCK TREE, ROUTING AND GDS
# Each target takes the one before it: the clock tree with the memories hung on it and the
# repair behind it (cts-slice), global routing with its repair (grt-slice), detailed routing and
# fill cells (route-slice), then the final database, DEF and GDS (final-slice). A stage is made
# again, with all after it, when one of its scripts is newer than its database, or with
# FROM=STAGE. Each stage gets a report at the three corners, which also writes its DEF.
SLICE_SCRIPTS.4_1_cts := flow/riu_slice/clock_prepare.tcl flow/common/clock_finish.tcl

cts-slice: place-slice
	$(call slice_stale,4_1_cts)
	$(SLICE_ORFS) $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc > $(SLICE_BUILD)/cts.log 2>&1
	$(call slice_tree_report,cts,4_cts,placement,$(SLICE_RESULTS)/4_cts.def)

grt-slice: cts-slice
	$(SLICE_ORFS) $(SLICE_RESULTS)/5_1_grt.odb > $(SLICE_BUILD)/grt.log 2>&1
	$(call slice_tree_report,grt,5_1_grt,global,$(SLICE_RESULTS)/5_1_grt.def)

route-slice: grt-slice
	$(SLICE_ORFS) $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc > $(SLICE_BUILD)/route.log 2>&1
	$(call slice_tree_report,route,5_route,extracted,$(SLICE_RESULTS)/5_route.def)

# The flow writes 6_final.odb and its DEF before it extracts the parasitics
final-slice: route-slice
	$(SLICE_ORFS) $(SLICE_RESULTS)/6_final.gds > $(SLICE_BUILD)/final.log 2>&1
	$(call slice_tree_report,final,6_final,extracted,)
	cat $(SLICE_REPORTS)/final.summary

# $(call slice_stale,STAGE): the stage's database goes when one of its scripts is newer; FROM
# is taken once, by place-slice, which every stage behind it makes first
define slice_stale
$(if $(SLICE_SCRIPTS.$(1)),if [ -n "$$(find $(SLICE_SCRIPTS.$(1)) -newer $(SLICE_RESULTS)/$(1).odb 2>/dev/null)" ]; then \
  rm -f $(SLICE_RESULTS)/$(1).odb; fi)
endef

# $(call slice_tree_report,NAME,DATABASE,PARASITICS,DEF)
# Every input but clk defines port registers; rst_n loads a single one
define slice_tree_report
@echo "report: $(1) from $(2).odb"
@REPORT_STAGE=$(1) REPORT_DIR=$(SLICE_REPORTS) REPORT_DB=$(SLICE_RESULTS)/$(2).odb \
REPORT_DEF='$(4)' REPORT_PARASITICS=$(3) REPORT_CORNERS='slow typical fast' \
REPORT_SLOW_LIBERTY='$(SLICE_SLOW_LIBERTY)' REPORT_TYPICAL_LIBERTY='$(SLICE_TYPICAL_LIBERTY)' \
REPORT_FAST_LIBERTY='$(SLICE_FAST_LIBERTY)' REPORT_SDC='$(SLICE_SDC) sdc/riu_slice_func.sdc' \
REPORT_CLOCKS=clk REPORT_SKIP_PORTS= REPORT_PARTITIONS= REPORT_CLOCK_REGION= REPORT_FLOORPLAN_TCL= \
$(LAYOUT_SCRIPT) flow/common/tree_report.tcl > $(SLICE_REPORTS)/$(1).log 2>&1
endef

# PICTURES
# One OpenROAD session for each DEF: the floorplan, the placement and, once routed, the final layout
slice-pictures:
	$(call slice_picture,2_floorplan,floorplan)
	$(call slice_picture,3_place,place)
	$(if $(wildcard $(SLICE_RESULTS)/6_final.def),$(call slice_picture,6_final,routed))

# $(call slice_picture,DATABASE,NAME)
define slice_picture
@echo "picture: $(2)"
@PICTURE_LEF='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS)' \
PICTURE_DEF=$(SLICE_RESULTS)/$(1).def PICTURE_PNG=$(SLICE_REPORTS)/riu_slice_$(2).png \
$(OPENROAD_PICTURE) flow/common/pictures.tcl > $(SLICE_REPORTS)/picture_$(2).log 2>&1
endef

# VIEWS
# The abstract LEF and a slow, a typical and a fast Liberty model of the slice, each in a session
# of its own: from the routed slice (6_final) when it is newer than the placement, else from the
# placement (VIEW_STAGE=2_floorplan gives the LEF alone, before placement). The routed models are
# timed through the built clock tree on the wires of riu_slice.spef, extracted once from the final
# DEF as sign-off extracts it (extract_level in flow/handoff.mk); the hand-off bundle copies that
# same file. The top is built and timed with these models, so its slack at the slices' pins rests
# on the same wires as sign-off's.
VIEW_STAGE ?= $(if $(shell test $(SLICE_RESULTS)/6_final.odb -nt $(SLICE_RESULTS)/3_place.odb && echo routed),6_final,3_place)
SLICE_SPEF := $(SLICE_VIEWS)/riu_slice.spef
slice-views:
	mkdir -p $(SLICE_VIEWS)
	@echo "views from $(VIEW_STAGE).odb"
	rm -f $(SLICE_VIEWS)/*.spef
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_VIEWS)/riu_slice_views.sdc
	VIEW_DB=$(SLICE_RESULTS)/$(VIEW_STAGE).odb VIEW_LEF=$(SLICE_VIEWS)/riu_slice.lef \
	$(LAYOUT_SCRIPT) flow/common/abstract.tcl > $(SLICE_VIEWS)/lef.log 2>&1
	$(if $(filter 6_final,$(VIEW_STAGE)), \
	  echo "parasitics: riu_slice" && $(call extract_level,riu_slice,$(SLICE_SPEF)) > $(SLICE_VIEWS)/extract.log 2>&1)
	$(if $(filter 3_place 6_final,$(VIEW_STAGE)), \
	  $(call slice_model,ss,$(SLICE_SLOW_LIBERTY)) && \
	  $(call slice_model,tt,$(SLICE_TYPICAL_LIBERTY)) && \
	  $(call slice_model,ff,$(SLICE_FAST_LIBERTY)))
	echo "$(VIEW_STAGE)" > $(SLICE_VIEWS)/STAGE
	touch $(SLICE_VIEWS)/READY

# The model session must refuse parasitics that leave loaded drivers without wires: a copy of the
# SPEF without every tenth net must fail it
slice-model-selftest:
	test -f $(SLICE_SPEF) || { echo "slice-model-selftest: no $(SLICE_SPEF), run make slice-views first"; exit 1; }
	mkdir -p $(SLICE_VIEWS)/selftest
	awk '/^\*D_NET/ { net++; drop = net % 10 == 0 } !drop { print } /^\*END/ { drop = 0 }' $(SLICE_SPEF) \
	  > $(SLICE_VIEWS)/selftest/cut.spef
	$(call slice_model,ss,$(SLICE_SLOW_LIBERTY),$(SLICE_VIEWS)/selftest/cut.spef,$(SLICE_VIEWS)/selftest) \
	  && { echo "slice-model-selftest: FAIL, the model was written on the cut SPEF"; exit 1; } || true
	grep -q "drivers with loads but no parasitics" $(SLICE_VIEWS)/selftest/model_ss.log \
	  || { echo "slice-model-selftest: FAIL, the session did not stop for the missing parasitics"; exit 1; }
	@echo "slice-model-selftest: PASS, the model session refused the cut SPEF"

# $(call slice_model,CORNER,LIBERTY[,SPEF,FOLDER])
define slice_model
echo "timing model: $(1)" && \
VIEW_DB=$(SLICE_RESULTS)/$(VIEW_STAGE).odb VIEW_SDC=$(SLICE_VIEWS)/riu_slice_views.sdc \
VIEW_ROUTED=$(if $(filter 6_final,$(VIEW_STAGE)),1,0) VIEW_SPEF=$(or $(3),$(SLICE_SPEF)) \
VIEW_LIBERTY='$(2)' VIEW_MODEL=$(or $(4),$(SLICE_VIEWS))/riu_slice_$(1).lib VIEW_CELL=riu_slice \
$(LAYOUT_SCRIPT) flow/common/model.tcl > $(or $(4),$(SLICE_VIEWS))/model_$(1).log 2>&1
endef
