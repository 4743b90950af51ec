# FLOORPLAN AND SCAN CHECKS
# The placed DEF of each level and its flow settings against the floorplan and scan targets.
# CHECK_SLICE_DEF or CHECK_TOP_DEF picks another stage, for instance the global placement.
CHECK_SLICE_DEF ?= $(SLICE_RESULTS)/3_place.def
CHECK_TOP_DEF   ?= $(RIU_BUILD)/def/3_5_place_dp.def

.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-test

check-floorplan-slice:
	python3 scripts/check_floorplan.py --level riu_slice --def $(CHECK_SLICE_DEF) \
	  --config flow/riu_slice/config.mk \
	  $(foreach lef,$(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS),--lef $(lef))

check-floorplan-top:
	python3 scripts/check_floorplan.py --level riu --def $(CHECK_TOP_DEF) \
	  --config flow/riu/config.mk --set RIU_ROOT=$(ROOT) --set RIU_GEOMETRY_MK=$(RIU_GEOMETRY_MK) \
	  $(foreach lef,$(ASAP7_CELL_LEFS) $(RIU_SRAM_LEF) $(RIU_SLICE_LEF) $(RIU_SENSOR_LEF),--lef $(lef))

# Each check fails once on a bad input of tests/cases/floorplan and passes on a good one
check-floorplan-test:
	python3 -m pytest -q scripts/test_check_floorplan.py
