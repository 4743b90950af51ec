# HAND-OFF VIEWS
# What chip integration takes of each level, from its routed database: the GDS, an abstract
# LEF, a Liberty model for each corner (each written in a session of its own, from constraints
# without port drivers), the final netlist, its SPEF and the constraints by mode. The slice's
# views are the ones that the top was built with.
HANDOFF := $(BUILD)/handoff
RIU_VIEWS := $(RIU_BUILD)/views_final
RIU_TYPICAL_LIBS := $(call asap7_libs,TT) $(RIU_SRAM_LIB) $(RIU_SLICE_VIEWS)/riu_slice_tt.lib \
  $(ROOT)/views/riu_sensor/riu_sensor_tt.lib

.PHONY: views top-views

top-views:
	mkdir -p $(RIU_VIEWS)
	grep -v set_driving_cell sdc/riu_func.sdc > $(RIU_VIEWS)/riu_views.sdc
	VIEW_DB=$(RIU_RESULTS)/6_final.odb VIEW_LEF=$(RIU_VIEWS)/riu.lef \
	$(LAYOUT_SCRIPT) flow/common/abstract.tcl > $(RIU_VIEWS)/lef.log 2>&1
	$(call top_model,ss,$(RIU_LIBS))
	$(call top_model,tt,$(RIU_TYPICAL_LIBS))
	$(call top_model,ff,$(RIU_LIBS_FAST))

# $(call top_model,CORNER,LIBERTY)
define top_model
@echo "timing model: riu $(1)"
@VIEW_DB=$(RIU_RESULTS)/6_final.odb VIEW_SDC=$(RIU_VIEWS)/riu_views.sdc VIEW_ROUTED=1 \
VIEW_LIBERTY='$(2)' VIEW_MODEL=$(RIU_VIEWS)/riu_$(1).lib VIEW_CELL=riu \
$(LAYOUT_SCRIPT) flow/common/model.tcl > $(RIU_VIEWS)/model_$(1).log 2>&1
endef

views: top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/riu_slice $(HANDOFF)/riu
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/riu_slice/riu_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/riu_slice/riu_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/riu_slice/riu_slice.spef
	cp $(SLICE_VIEWS)/riu_slice.lef $(SLICE_VIEWS)/riu_slice_ss.lib $(SLICE_VIEWS)/riu_slice_tt.lib \
	  $(SLICE_VIEWS)/riu_slice_ff.lib $(HANDOFF)/riu_slice/
	cp sdc/riu_slice.sdc sdc/riu_slice_func.sdc sdc/riu_slice_shift.sdc $(HANDOFF)/riu_slice/
	cp $(RIU_RESULTS)/6_final.gds $(HANDOFF)/riu/riu.gds
	cp $(RIU_RESULTS)/6_final.v $(HANDOFF)/riu/riu.v
	cp $(RIU_RESULTS)/6_final.spef $(HANDOFF)/riu/riu.spef
	cp $(RIU_VIEWS)/riu.lef $(RIU_VIEWS)/riu_ss.lib $(RIU_VIEWS)/riu_tt.lib $(RIU_VIEWS)/riu_ff.lib $(HANDOFF)/riu/
	cp sdc/riu_func.sdc sdc/riu_shift.sdc $(HANDOFF)/riu/
	cd $(HANDOFF) && sha256sum riu_slice/* riu/* > SHA256SUMS
	ls -l $(HANDOFF)/riu_slice $(HANDOFF)/riu
