# RELEASE 1.1 ECO: PATCHED SOURCES AND THEIR SYNTHESIS
# rtl/ and tb/ stay at release 1.0.1, so that make still rebuilds the database that the ECO starts
# from. The ECO's RTL and bench are copies of them with the patches of eco/ applied in order.
# Include this file after flow/riu/top.mk.
RIU_ECO1         := $(BUILD)/riu_eco1
RIU_ECO1_RESULTS := $(RIU_ECO1)/results
RIU_ECO1_SRC     := build/riu_eco1/src
RIU_ECO1_READY   := $(RIU_ECO1_SRC)/READY
RIU_ECO1_PATCHES := eco/throttle_hold_rtl.patch eco/throttle_hold_tb.patch

# PATCHED COPIES
# The copies are made again when the content of a patch or of a file under rtl/ or tb/ changes.
# sources.sha256 holds the checksums and is rewritten only when they differ, so its date moves
# with the content alone. A hunk that needs an offset or fuzz counts as not applying.
RIU_ECO1_INPUTS := $(RIU_ECO1)/sources.sha256

.PHONY: eco1-sources riu-eco1-check-inputs
eco1-sources: $(RIU_ECO1_READY)

riu-eco1-check-inputs:

$(RIU_ECO1_INPUTS): riu-eco1-check-inputs
	@mkdir -p $(RIU_ECO1)
	@sha256sum $(RIU_ECO1_PATCHES) $(sort $(wildcard rtl/* tb/*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RIU_ECO1_READY): $(RIU_ECO1_INPUTS)
	rm -rf $(RIU_ECO1_SRC)
	mkdir -p $(RIU_ECO1_SRC)
	cp -r rtl tb $(RIU_ECO1_SRC)/
	@for patch in $(RIU_ECO1_PATCHES); do \
	  ( cd $(RIU_ECO1_SRC) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- ) \
	    < $$patch > $(RIU_ECO1_SRC)/$$(basename $$patch .patch).log 2>&1; status=$$?; \
	  cat $(RIU_ECO1_SRC)/$$(basename $$patch .patch).log; \
	  if [ $$status -ne 0 ] || grep -q '^Hunk' $(RIU_ECO1_SRC)/$$(basename $$patch .patch).log; then \
	    echo "eco1-sources: $$patch does not apply cleanly"; exit 1; fi; \
	done
	cp $(RIU_ECO1_INPUTS) $@

# SYNTHESIS
# The patched RTL as synth-top synthesizes the base: the same script, constraints, libraries and
# black boxes. The netlist is the reference of the ECO's equivalence check.
RIU_ECO1_NETLIST := $(RIU_ECO1)/synth/riu.v
RIU_ECO1_SOURCES := $(filter-out $(RIU_ECO1_SRC)/rtl/riu_slice% $(RIU_ECO1_SRC)/rtl/riu_sensor.sv, \
	$(shell python3 -c "import json; print(' '.join(json.load(open('designs/riu_eco1.json'))['files']))"))

.PHONY: synth-eco1
synth-eco1: $(RIU_ECO1_NETLIST)

$(RIU_ECO1_NETLIST): $(RIU_ECO1_READY) sdc/riu_func.sdc $(RIU_SLICE_LIB) $(RIU_SENSOR_LIB) tools/synth.tcl
	$(call synthesis,riu,$(RIU_ECO1_SOURCES),sdc/riu_func.sdc,$(RIU_ECO1)/synth,,$(RIU_LIBS),$(RIU_LEFS),$(ASAP7_DONT_USE_SYNTH))
	python3 flow/common/cell_counts.py $@ > $(RIU_ECO1)/synth/counts.txt
