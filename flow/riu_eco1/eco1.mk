# ECO 1: THROTTLE HOLD ON THE RELEASE-1.0.1 TOP
# The stage reads the routed top that make has just built (6_final.odb) and writes the ECO's
# database, DEF and netlist; the GDS is merged from its DEF as the top's is.
# Include this file after flow/riu_eco1/sources.mk, which names the ECO's build folders.
ECO1_BUILD   := $(RIU_ECO1)
ECO1_RESULTS := $(RIU_ECO1_RESULTS)
ECO1_LOGS    := $(ECO1_BUILD)/logs
ECO1_PADDING_SITES ?= 4

.PHONY: eco1-top eco1-gds eco1-picture

eco1-top:
	test -f $(RIU_RESULTS)/6_final.odb || $(MAKE) --no-print-directory final-top
	rm -rf $(ECO1_RESULTS) && mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	ECO_LIBERTY='$(RIU_LIBS)' ECO_SDC=sdc/riu_func.sdc ECO_DB_IN=$(RIU_RESULTS)/6_final.odb \
	ECO_DB_OUT=$(ECO1_RESULTS)/6_final.odb ECO_DEF_OUT=$(ECO1_RESULTS)/6_final.def \
	ECO_NETLIST_OUT=$(ECO1_RESULTS)/6_final.v ECO_REPORT=$(ECO1_BUILD)/eco.report ECO_CELLS_OUT=$(ECO1_BUILD)/cells.txt ECO_CONGESTION=$(ECO1_BUILD)/congestion.rpt \
	FILL_CELLS='$(RIU_FILL_CELLS)' MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 ECO_PADDING_SITES=$(ECO1_PADDING_SITES) \
		$(LAYOUT_SCRIPT) flow/riu_eco1/eco.tcl > $(ECO1_LOGS)/eco.log 2>&1 || { tail -30 $(ECO1_LOGS)/eco.log; exit 1; }
	cat $(ECO1_BUILD)/eco.report
	$(MAKE) --no-print-directory eco1-gds

eco1-gds:
	python3 flow/riu_eco1/technology.py --tech $(RIU_KLAYOUT_TECH) \
		--tech-lef $(dir $(RIU_KLAYOUT_TECH))klayout_tech.lef \
		--lef $(filter-out $(ASAP7_TECH_LEF),$(RIU_LEFS)) --out $(ECO1_BUILD)/klayout.lyt
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(ECO1_RESULTS)/6_final.def --tech $(ECO1_BUILD)/klayout.lyt \
		$(if $(GDS_LAYER_MAP),--layer-map $(GDS_LAYER_MAP)) --top riu --kit $(RIU_KIT_GDS) \
		--block riu_slice $(RIU_SLICE_GDS) --allow-empty '$(RIU_GDS_ALLOW_EMPTY)' \
		--out $(ECO1_RESULTS)/6_final.gds > $(ECO1_LOGS)/merge_gds.log 2>&1 || { tail -20 $(ECO1_LOGS)/merge_gds.log; exit 1; }
	grep '^\[INFO\] riu:' $(ECO1_LOGS)/merge_gds.log

# PICTURES
# The control pocket and the mask stage with the new cells highlighted
ECO1_POCKET_AREA := 262 212 302 272
ECO1_MASK_AREA   := 264 12 304 42

eco1-picture:
	$(PYTHON_EXE) flow/riu_eco1/picture.py --def $(ECO1_RESULTS)/6_final.def --lef $(filter-out $(ASAP7_TECH_LEF),$(RIU_LEFS)) \
		--cells $(ECO1_BUILD)/cells.txt --area $(ECO1_BUILD)/eco1_pocket.png $(ECO1_POCKET_AREA) \
		--area $(ECO1_BUILD)/eco1_mask_stage.png $(ECO1_MASK_AREA) > $(ECO1_LOGS)/picture.log 2>&1 \
		|| { tail -20 $(ECO1_LOGS)/picture.log; exit 1; }
