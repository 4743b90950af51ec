# TOP LEVEL: SYNTHESIS, FLOORPLAN AND PLACEMENT OF riu
include flow/common/asap7.mk
include flow/common/bins.mk

RIU_BUILD := $(BUILD)/riu
RIU_ORFS := $(RIU_BUILD)/orfs
RIU_RESULTS := $(RIU_ORFS)/results/asap7/riu/base
RIU_NETLIST := $(RIU_BUILD)/synth/riu.v
RIU_GEOMETRY_TCL := $(RIU_BUILD)/floorplan/geometry.tcl
RIU_GEOMETRY_MK := $(RIU_BUILD)/floorplan/geometry.mk
RIU_FUNC_SDC := $(TOP_FUNC_SDC.$(LAYOUT_BIN))

# VIEWS OF THE BLACK BOXES
# The slice's own views once its layout has written them, else provisional ones of the planned size
RIU_SLICE_VIEWS := $(BUILD)/riu_slice/views
ifneq ($(wildcard $(RIU_SLICE_VIEWS)/READY),)
RIU_SLICE_LEF := $(RIU_SLICE_VIEWS)/riu_slice.lef
RIU_SLICE_LIB := $(firstword $(wildcard $(RIU_SLICE_VIEWS)/riu_slice_ss*.lib $(RIU_SLICE_VIEWS)/riu_slice*slow*.lib))
RIU_SLICE_LIB_FAST := $(firstword $(wildcard $(RIU_SLICE_VIEWS)/riu_slice_ff*.lib) $(RIU_SLICE_LIB))
else
RIU_SLICE_LEF := $(RIU_BUILD)/views/riu_slice.lef
RIU_SLICE_LIB := $(RIU_BUILD)/views/riu_slice_ss.lib
RIU_SLICE_LIB_FAST := $(RIU_SLICE_LIB)
endif
RIU_SLICE_GDS := $(BUILD)/riu_slice/orfs/results/asap7/riu_slice/base/6_final.gds
# The memories and the sensor are black boxes without a layout
RIU_GDS_ALLOW_EMPTY := fake.*|riu_sensor
ifneq ($(wildcard views/riu_sensor/riu_sensor.lef),)
RIU_SENSOR_LEF := $(ROOT)/views/riu_sensor/riu_sensor.lef
RIU_SENSOR_LIB := $(firstword $(wildcard $(ROOT)/views/riu_sensor/riu_sensor_ss*.lib))
RIU_SENSOR_LIB_FAST := $(firstword $(wildcard $(ROOT)/views/riu_sensor/riu_sensor_ff*.lib))
else
RIU_SENSOR_LEF := $(RIU_BUILD)/views/riu_sensor.lef
RIU_SENSOR_LIB := $(RIU_BUILD)/views/riu_sensor_ss.lib
RIU_SENSOR_LIB_FAST := $(RIU_SENSOR_LIB)
endif
RIU_SRAM_LEF := $(ASAP7_LEF_DIR)/fakeram7_256x256.lef
RIU_SRAM_LIB := $(ASAP7_LIB_DIR)/fakeram7_256x256.lib

RIU_LEFS := $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(RIU_SRAM_LEF) $(RIU_SLICE_LEF) $(RIU_SENSOR_LEF)
RIU_LIBS := $(call asap7_libs,SS) $(RIU_SRAM_LIB) $(RIU_SLICE_LIB) $(RIU_SENSOR_LIB)
RIU_LIBS_FAST := $(call asap7_libs,FF) $(RIU_SRAM_LIB) $(RIU_SLICE_LIB_FAST) $(RIU_SENSOR_LIB_FAST)

$(RIU_BUILD)/views/%: flow/riu/provisional_views.py
	python3 flow/riu/provisional_views.py --out $(RIU_BUILD)/views

# OUTLINE
$(RIU_GEOMETRY_TCL) $(RIU_GEOMETRY_MK) &: flow/riu/outline.py $(RIU_SLICE_LEF) $(RIU_SENSOR_LEF)
	mkdir -p $(RIU_BUILD)/floorplan
	python3 flow/riu/outline.py --slice-lef $(RIU_SLICE_LEF) --sensor-lef $(RIU_SENSOR_LEF) \
		--sram-lef $(RIU_SRAM_LEF) --tcl $(RIU_GEOMETRY_TCL) --mk $(RIU_GEOMETRY_MK)

# SYNTHESIS
# The slices, the sensor and the edge-buffer memories are black boxes, timed by their Liberty.
# The design's own file list, in compile order, without the slice's files and the sensor's stub
RIU_SOURCES := $(filter-out rtl/riu_slice% rtl/riu_sensor.sv, \
	$(shell python3 -c "import json; print(' '.join(json.load(open('designs/riu.json'))['files']))"))

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top eco-top final-top top-picture

synth-top: $(RIU_NETLIST)

$(RIU_NETLIST): $(RIU_SOURCES) $(RIU_FUNC_SDC) $(RIU_SLICE_LIB) $(RIU_SENSOR_LIB) tools/synth.tcl
	$(call synthesis,riu,$(RIU_SOURCES),$(RIU_FUNC_SDC),$(RIU_BUILD)/synth,,$(RIU_LIBS),$(RIU_LEFS),$(ASAP7_DONT_USE_SYNTH))
	python3 flow/common/cell_counts.py $@ > $(RIU_BUILD)/synth/counts.txt

# FLOORPLAN AND PLACEMENT
# The flow starts from the netlist above, at its floorplan step
RIU_FLOW := $(ORFS_MAKE) DESIGN_CONFIG=$(ROOT)/flow/riu/config.mk WORK_HOME=$(RIU_ORFS) SDC_FILE=$(ROOT)/$(RIU_FUNC_SDC) \
	DONT_USE_CELLS="$(ASAP7_DONT_USE_LAYOUT)" \
	RIU_ROOT=$(ROOT) RIU_NETLIST=$(RIU_NETLIST) \
	RIU_SLICE_LEF=$(RIU_SLICE_LEF) RIU_SLICE_LIB=$(RIU_SLICE_LIB) RIU_SLICE_LIB_FAST=$(RIU_SLICE_LIB_FAST) \
	RIU_SLICE_GDS=$(RIU_SLICE_GDS) RIU_GDS_ALLOW_EMPTY='$(RIU_GDS_ALLOW_EMPTY)' \
	RIU_SENSOR_LEF=$(RIU_SENSOR_LEF) RIU_SENSOR_LIB=$(RIU_SENSOR_LIB) RIU_SENSOR_LIB_FAST=$(RIU_SENSOR_LIB_FAST) \
	RIU_GEOMETRY_MK=$(RIU_GEOMETRY_MK) RIU_GEOMETRY_TCL=$(RIU_GEOMETRY_TCL) \
	-o $(RIU_RESULTS)/1_2_yosys.v -o $(RIU_RESULTS)/1_2_yosys.sdc
RIU_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

floorplan-top: $(RIU_NETLIST) $(RIU_GEOMETRY_MK)
	rm -rf $(RIU_ORFS)
	mkdir -p $(RIU_BUILD)/logs $(RIU_RESULTS)
	cp $(RIU_NETLIST) $(RIU_RESULTS)/1_2_yosys.v
	cp $(RIU_FUNC_SDC) $(RIU_RESULTS)/1_2_yosys.sdc
	$(RIU_FLOW) floorplan > $(RIU_BUILD)/logs/floorplan.log 2>&1

place-top: floorplan-top
	$(RIU_FLOW) place > $(RIU_BUILD)/logs/place.log 2>&1
	for stage in $(RIU_STAGES); do \
		RIU_RESULTS=$(RIU_RESULTS) RIU_BUILD=$(RIU_BUILD) RIU_STAGE=$$stage \
		$(LAYOUT_SCRIPT) flow/riu/stage_view.tcl > $(RIU_BUILD)/logs/def_$$stage.log 2>&1 || exit 1; \
	done
	RIU_RESULTS=$(RIU_RESULTS) RIU_BUILD=$(RIU_BUILD) RIU_LIBS="$(RIU_LIBS)" \
		$(LAYOUT_SCRIPT) flow/riu/report_place.tcl > $(RIU_BUILD)/logs/report_place.log 2>&1
	RIU_DEF=$(RIU_BUILD)/def/3_5_place_dp.def RIU_IMAGE=$(RIU_BUILD)/riu_placed.png RIU_LEFS="$(RIU_LEFS)" \
		$(OPENROAD_PICTURE) flow/riu/picture.tcl > $(RIU_BUILD)/logs/picture.log 2>&1

# CLOCK TREE, ROUTING AND GDS
# Each target takes the database of the one before it and leaves it in place, so a stage can be
# made again alone; place-top starts the whole layout anew. The clock tree comes with the macros
# hung on it and the repair behind it (cts-top), then global routing with its repair (grt-top),
# detailed routing and fill cells (route-top), and the final database, DEF and merged GDS
# (final-top). Each stage gets a report at both corners, which also writes its DEF.
# In the stage report, the scan enable and test mode (constants in functional mode) and rst_n
# (whose bound ignores the clock latency) define no port registers, and the fabric tree must stay
# in the control pocket.
RIU_TREE_REPORT = REPORT_STAGE=$(1) REPORT_DIR=$(RIU_BUILD)/reports REPORT_DB=$(RIU_RESULTS)/$(2).odb \
	REPORT_DEF='$(3)' REPORT_PARASITICS=$(4) REPORT_SDC=$(RIU_FUNC_SDC) REPORT_CORNERS='slow fast' \
	REPORT_SLOW_LIBERTY='$(RIU_LIBS)' REPORT_FAST_LIBERTY='$(RIU_LIBS_FAST)' \
	REPORT_CLOCKS='clk hclk' REPORT_SKIP_PORTS='rst_n scan_en test_mode' REPORT_PARTITIONS=riu_slice \
	REPORT_CLOCK_REGION='hclk pocket' REPORT_FLOORPLAN_TCL=$(RIU_GEOMETRY_TCL) \
	$(LAYOUT_SCRIPT) flow/common/tree_report.tcl > $(RIU_BUILD)/logs/report_$(1).log 2>&1

cts-top:
	test -f $(RIU_RESULTS)/3_place.odb || $(MAKE) --no-print-directory place-top
	rm -f $(RIU_RESULTS)/4_*.odb $(RIU_RESULTS)/4_cts.sdc
	$(RIU_FLOW) $(RIU_RESULTS)/4_cts.odb $(RIU_RESULTS)/4_cts.sdc > $(RIU_BUILD)/logs/cts.log 2>&1
	$(call RIU_TREE_REPORT,cts,4_cts,$(RIU_BUILD)/def/4_cts.def,placement)
	cat $(RIU_BUILD)/reports/cts.summary

grt-top:
	test -f $(RIU_RESULTS)/4_cts.odb || $(MAKE) --no-print-directory cts-top
	rm -f $(RIU_RESULTS)/5_1_grt.odb
	$(RIU_FLOW) $(RIU_RESULTS)/5_1_grt.odb > $(RIU_BUILD)/logs/grt.log 2>&1
	$(call RIU_TREE_REPORT,grt,5_1_grt,$(RIU_BUILD)/def/5_1_grt.def,global)
	cat $(RIU_BUILD)/reports/grt.summary

route-top:
	test -f $(RIU_RESULTS)/5_1_grt.odb || $(MAKE) --no-print-directory grt-top
	rm -f $(RIU_RESULTS)/5_2_route.odb $(RIU_RESULTS)/5_3_fillcell.odb $(RIU_RESULTS)/5_route.odb \
		$(RIU_RESULTS)/5_route_routed.odb
	$(RIU_FLOW) $(RIU_RESULTS)/5_route.odb $(RIU_RESULTS)/5_route.sdc > $(RIU_BUILD)/logs/route.log 2>&1
	$(call RIU_TREE_REPORT,route,5_route,$(RIU_BUILD)/def/5_route.def,extracted)
	cat $(RIU_BUILD)/reports/route.summary

# ECO on the routed database, in rounds: the layout is extracted as sign-off extracts it
# (flow/common/extract.tcl), then the drivers of nets over a slew of 270 ps (the limit is 320 at
# SS) or over their load limit are upsized and their nets routed again (eco_slew.tcl). With 300 ps,
# sign-off read two pins of the first layout at 0.833 ns at 327 and 329 ps that this stage's last
# round had under 300 ps. A round
# that changes nothing ends it, and the stage fails if a pin is still over its limit. It replaces
# 5_route.odb and keeps the routed database before it as 5_route_routed.odb, so the final stage
# takes the mended one. Each round's new routes can push a neighbour's slew up, so the count can
# rise before it falls: release 2.0 attempt 15 ended at its fifth round, and attempt 14 was still
# changing at its fourth, so the stage allows eight.
RIU_FILL_CELLS := FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*
RIU_ECO := $(RIU_BUILD)/eco
RIU_ECO_ROUNDS := 1 2 3 4 5 6 7 8

eco-top:
	test -f $(RIU_RESULTS)/5_route.odb || $(MAKE) --no-print-directory route-top
	test -f $(RIU_RESULTS)/5_route_routed.odb || cp $(RIU_RESULTS)/5_route.odb $(RIU_RESULTS)/5_route_routed.odb
	rm -rf $(RIU_ECO) && mkdir -p $(RIU_ECO)
	cp $(RIU_RESULTS)/5_route_routed.odb $(RIU_ECO)/round_0.odb
	RIU_RESULTS=$(RIU_ECO) RIU_BUILD=$(RIU_ECO) RIU_STAGE=round_0 \
		$(LAYOUT_SCRIPT) flow/riu/stage_view.tcl > $(RIU_ECO)/round_0.log 2>&1
	for round in $(RIU_ECO_ROUNDS); do \
		previous=$$((round - 1)); \
		EXTRACT_LEF='$(RIU_LEFS)' EXTRACT_UNITS_LIBERTY=$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
		EXTRACT_DEF=$(RIU_ECO)/def/round_$$previous.def EXTRACT_SPEF=$(RIU_ECO)/round_$$round.spef \
			$(OPENROAD_SCRIPT) flow/common/extract.tcl > $(RIU_ECO)/extract_$$round.log 2>&1 || exit 1; \
		ECO_LIBERTY='$(RIU_LIBS)' ECO_SDC=$(RIU_FUNC_SDC) ECO_SPEF=$(RIU_ECO)/round_$$round.spef ECO_SLEW_TARGET=270 \
		ECO_DB_IN=$(RIU_ECO)/round_$$previous.odb ECO_DB_OUT=$(RIU_ECO)/round_$$round.odb \
		ECO_DEF_OUT=$(RIU_ECO)/def/round_$$round.def ECO_SUMMARY=$(RIU_ECO)/round_$$round.summary \
		FILL_CELLS='$(RIU_FILL_CELLS)' \
			$(LAYOUT_SCRIPT) flow/riu/eco_slew.tcl > $(RIU_ECO)/round_$$round.log 2>&1 || exit 1; \
		echo "round $$round: $$(cat $(RIU_ECO)/round_$$round.summary)"; \
		if [ ! -f $(RIU_ECO)/round_$$round.odb ]; then \
			cp $(RIU_ECO)/round_$$previous.odb $(RIU_RESULTS)/5_route.odb; \
			over=$$(cat $(RIU_ECO)/round_$$round.summary.limit); \
			if [ "$$over" != 0 ]; then echo "eco-top: $$over pins over their limit"; exit 1; fi; \
			exit 0; fi; \
	done; \
	echo "eco-top: still changing after $(lastword $(RIU_ECO_ROUNDS)) rounds, unchecked"; exit 1

# The flow writes 6_final.odb and its DEF before it extracts the parasitics.
# The stock merge adds the slice's copy of every standard cell and via cell to the kit's and the
# DEF's, so those cells would hold their shapes twice. 6_final.gds is therefore written again from
# the final DEF with the flow's technology file: each cell once, with the kit's shapes, and the
# slice as its own GDS's cell tree. The merge fails where the slice holds a cell of the same name
# with other shapes.
RIU_KIT_GDS := $(foreach vt,$(ASAP7_VT),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
RIU_KLAYOUT_TECH := $(RIU_ORFS)/objects/asap7/riu/base/klayout.lyt

final-top:
	test -f $(RIU_RESULTS)/5_route.odb || $(MAKE) --no-print-directory route-top
	rm -f $(RIU_RESULTS)/6_*
	$(RIU_FLOW) $(RIU_RESULTS)/6_final.gds > $(RIU_BUILD)/logs/final.log 2>&1
	rm -f $(RIU_RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(RIU_RESULTS)/6_final.def --tech $(RIU_KLAYOUT_TECH) \
		$(if $(GDS_LAYER_MAP),--layer-map $(GDS_LAYER_MAP)) --top riu --kit $(RIU_KIT_GDS) \
		--block riu_slice $(RIU_SLICE_GDS) --allow-empty '$(RIU_GDS_ALLOW_EMPTY)' \
		--out $(RIU_RESULTS)/6_final.gds > $(RIU_BUILD)/logs/merge_gds.log 2>&1 || { tail -20 $(RIU_BUILD)/logs/merge_gds.log; exit 1; }
	grep '^\[INFO\] riu:' $(RIU_BUILD)/logs/merge_gds.log
	cp $(RIU_RESULTS)/6_final.def $(RIU_BUILD)/def/6_final.def
	$(call RIU_TREE_REPORT,final,6_final,,extracted)
	cat $(RIU_BUILD)/reports/final.summary
	$(MAKE) --no-print-directory top-picture

# PICTURE OF THE ROUTED TOP
top-picture:
	PICTURE_LEF='$(RIU_LEFS)' PICTURE_DEF=$(RIU_BUILD)/def/6_final.def PICTURE_PNG=$(RIU_BUILD)/riu_routed.png \
		$(OPENROAD_PICTURE) flow/common/pictures.tcl > $(RIU_BUILD)/logs/picture_routed.log 2>&1

# BUMPS
# Sign-off's feed points under the tile's bumps, from the outline
.PHONY: bumps-top
bumps-top: $(RIU_GEOMETRY_TCL)
	python3 flow/riu/bumps.py --geometry $(RIU_GEOMETRY_TCL) > signoff/riu_bumps.toml

# CELLS BY UNIT
# A synthesis of the top's RTL with every module kept, only to count the cells of each unit for
# the plan's size table; layout takes the flat netlist, which optimizes across the units. The
# SDC's exceptions name flat register paths that the kept modules do not have, so synthesis drops
# them with warnings and a non-zero exit; the count needs only the cell report of this run.
RIU_UNITS := $(RIU_BUILD)/units
.PHONY: cells-by-unit
cells-by-unit: export SYNTH_KEEP_UNITS = 1
cells-by-unit: $(RIU_SLICE_LIB) $(RIU_SENSOR_LIB)
	rm -rf $(RIU_UNITS)
	-$(call synthesis,riu,$(RIU_SOURCES),$(RIU_FUNC_SDC),$(RIU_UNITS),,$(RIU_LIBS),$(RIU_LEFS),$(ASAP7_DONT_USE_SYNTH))
	python3 flow/common/unit_cells.py $(RIU_UNITS)/cells.txt | tee $(RIU_UNITS)/units.txt
