# TOP LEVEL: SYNTHESIS, FLOORPLAN AND PLACEMENT OF riu
include flow/common/asap7.mk

RIU_BUILD := $(BUILD)/riu
RIU_ORFS := $(RIU_BUILD)/orfs
RIU_RESULTS := $(RIU_ORFS)/results/asap7/riu/base
RIU_NETLIST := $(RIU_BUILD)/synth/riu.v
RIU_GEOMETRY_TCL := $(RIU_BUILD)/floorplan/geometry.tcl
RIU_GEOMETRY_MK := $(RIU_BUILD)/floorplan/geometry.mk

# VIEWS OF THE BLACK BOXES
# The slice's own views once its layout has written them, else provisional ones of the planned size
RIU_SLICE_VIEWS := $(BUILD)/riu_slice/views
ifneq ($(wildcard $(RIU_SLICE_VIEWS)/READY),)
RIU_SLICE_LEF := $(RIU_SLICE_VIEWS)/riu_slice.lef
RIU_SLICE_LIB := $(firstword $(wildcard $(RIU_SLICE_VIEWS)/riu_slice_ss*.lib $(RIU_SLICE_VIEWS)/riu_slice*slow*.lib))
else
RIU_SLICE_LEF := $(RIU_BUILD)/views/riu_slice.lef
RIU_SLICE_LIB := $(RIU_BUILD)/views/riu_slice_ss.lib
endif
ifneq ($(wildcard views/riu_sensor/riu_sensor.lef),)
RIU_SENSOR_LEF := $(ROOT)/views/riu_sensor/riu_sensor.lef
RIU_SENSOR_LIB := $(firstword $(wildcard $(ROOT)/views/riu_sensor/riu_sensor_ss*.lib))
else
RIU_SENSOR_LEF := $(RIU_BUILD)/views/riu_sensor.lef
RIU_SENSOR_LIB := $(RIU_BUILD)/views/riu_sensor_ss.lib
endif
RIU_SRAM_LEF := $(ASAP7_LEF_DIR)/fakeram7_256x256.lef
RIU_SRAM_LIB := $(ASAP7_LIB_DIR)/fakeram7_256x256.lib

RIU_LEFS := $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(RIU_SRAM_LEF) $(RIU_SLICE_LEF) $(RIU_SENSOR_LEF)
RIU_LIBS := $(call asap7_libs,SS) $(RIU_SRAM_LIB) $(RIU_SLICE_LIB) $(RIU_SENSOR_LIB)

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

.PHONY: synth-top floorplan-top place-top

synth-top: $(RIU_NETLIST)

$(RIU_NETLIST): $(RIU_SOURCES) sdc/riu_func.sdc $(RIU_SLICE_LIB) $(RIU_SENSOR_LIB) tools/synth.tcl
	$(call synthesis,riu,$(RIU_SOURCES),sdc/riu_func.sdc,$(RIU_BUILD)/synth,,$(RIU_LIBS),$(RIU_LEFS),$(ASAP7_DONT_USE_SYNTH))
	python3 flow/common/cell_counts.py $@ > $(RIU_BUILD)/synth/counts.txt

# FLOORPLAN AND PLACEMENT
# The flow starts from the netlist above, at its floorplan step
RIU_FLOW := $(ORFS_MAKE) DESIGN_CONFIG=$(ROOT)/flow/riu/config.mk WORK_HOME=$(RIU_ORFS) \
	DONT_USE_CELLS="$(ASAP7_DONT_USE_LAYOUT)" \
	RIU_ROOT=$(ROOT) RIU_NETLIST=$(RIU_NETLIST) \
	RIU_SLICE_LEF=$(RIU_SLICE_LEF) RIU_SLICE_LIB=$(RIU_SLICE_LIB) \
	RIU_SENSOR_LEF=$(RIU_SENSOR_LEF) RIU_SENSOR_LIB=$(RIU_SENSOR_LIB) \
	RIU_GEOMETRY_MK=$(RIU_GEOMETRY_MK) RIU_GEOMETRY_TCL=$(RIU_GEOMETRY_TCL) \
	-o $(RIU_RESULTS)/1_2_yosys.v -o $(RIU_RESULTS)/1_2_yosys.sdc
RIU_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

floorplan-top: $(RIU_NETLIST) $(RIU_GEOMETRY_MK)
	rm -rf $(RIU_ORFS)
	mkdir -p $(RIU_BUILD)/logs $(RIU_RESULTS)
	cp $(RIU_NETLIST) $(RIU_RESULTS)/1_2_yosys.v
	cp sdc/riu_func.sdc $(RIU_RESULTS)/1_2_yosys.sdc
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
