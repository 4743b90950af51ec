# EQUIVALENCE
# eqcheck proves the last netlist of the slice flow, written from the placed database (scan
# flops swapped in, chains stitched, placement repaired), equal to the RTL. It refuses a path
# through a symbolic link and inputs in its working folder, so it runs in the real folder
# behind build/ with its inputs in in/ below it. Include this file after the slice's fragment.
EQCHECK       ?= eqcheck
EQUIV         := tools/equivalence
EQUIV_SLICE    = $(shell realpath -m $(BUILD))/equiv/slice
EQUIV_SLICE_DB ?= $(SLICE_RESULTS)/3_place.odb

# The proof takes seconds with the stages of synthesis; the budget keeps a search that goes
# astray inside the time of continuous integration
EQUIV_BUDGET ?= 240

# Dedup logic, where the self-test changes one gate
EQUIV_MUTANT_PREFIX ?= u_dedup.

.PHONY: equiv-slice equiv-slice-selftest equiv-slice-inputs

equiv-slice: equiv-slice-inputs
	$(call equiv_run,slice,cand.v)
	test "$$(cat $(EQUIV_SLICE)/slice.exit)" = 0

# The same proof on a copy of the candidate with one gate changed has to find a difference
# (exit 1); a pass, no answer or a refused job fails the self-test
equiv-slice-selftest: equiv-slice-inputs
	python3 $(EQUIV)/mutate.py $(EQUIV_SLICE)/in/cand.v $(EQUIV_SLICE)/in/mutant.v \
	  --prefix $(EQUIV_MUTANT_PREFIX) > $(EQUIV_SLICE)/mutant.txt
	@cat $(EQUIV_SLICE)/mutant.txt
	$(call equiv_run,selftest,mutant.v)
	@if [ "$$(cat $(EQUIV_SLICE)/selftest.exit)" = 1 ]; then \
	  echo "equivalence self-test: the changed netlist is refused"; \
	else \
	  echo "equivalence self-test FAILED: exit $$(cat $(EQUIV_SLICE)/selftest.exit), not 1"; exit 1; \
	fi

# INPUTS
# Reference from the RTL, the stages of synthesis, and the candidate from the database. The
# stages must come from the run whose netlist was placed.
equiv-slice-inputs: $(SLICE_SYNTH)/riu_slice.v
	@test -f $(EQUIV_SLICE_DB) || { echo "equivalence: no $(EQUIV_SLICE_DB), run make place-slice"; exit 1; }
	@cmp -s $< $(SLICE_RESULTS)/1_2_yosys.v || \
	  { echo "equivalence: $(EQUIV_SLICE_DB) was not placed from $<, run make place-slice"; exit 1; }
	@test -f $(SLICE_SYNTH)/stages/hints.lec || { echo "equivalence: no stages in $(SLICE_SYNTH)"; exit 1; }
	rm -rf $(EQUIV_SLICE)/in && mkdir -p $(EQUIV_SLICE)/in
	@echo "equivalence: reference of riu_slice $(if $(INGRESS_DEPTH),INGRESS_DEPTH=$(INGRESS_DEPTH) )-> $(EQUIV_SLICE)/in/ref.v"
	@$(PINNED) $(GATESYN) ref --top riu_slice --threads $(TOOL_THREADS) \
	  $(foreach liberty,$(SLICE_SLOW_LIBERTY),--lib $(liberty)) \
	  $(if $(INGRESS_DEPTH),-G INGRESS_DEPTH=$(INGRESS_DEPTH)) --remove-port scan_out \
	  --findings $(EQUIV_SLICE)/in/findings.txt -o $(EQUIV_SLICE)/in/ref.v $(SLICE_SOURCES) \
	  > $(EQUIV_SLICE)/ref.log 2>&1 || { cat $(EQUIV_SLICE)/ref.log; exit 1; }
	cp -r $(SLICE_SYNTH)/stages $(EQUIV_SLICE)/in/stages
	EQUIV_DB=$(EQUIV_SLICE_DB) EQUIV_NETLIST=$(EQUIV_SLICE)/in/net.v \
	  $(LAYOUT_SCRIPT) $(EQUIV)/netlist.tcl > $(EQUIV_SLICE)/netlist.log 2>&1 || { cat $(EQUIV_SLICE)/netlist.log; exit 1; }
	python3 $(EQUIV)/candidate.py $(EQUIV_SLICE)/in/net.v $(EQUIV_SLICE)/in/cand.v --remove-port scan_out

# $(call equiv_run,NAME,CANDIDATE): job NAME.yaml on in/CANDIDATE; the exit code goes to NAME.exit
define equiv_run
@cd $(EQUIV_SLICE) && rm -f $(1).exit $(1).json $(1).eq.log && \
python3 $(ROOT)/$(EQUIV)/job.py $(ROOT)/$(EQUIV)/slice.yaml $(1).yaml --liberty $(SLICE_SLOW_LIBERTY) \
  --set candidate=$(2) --set threads=$(TOOL_THREADS) --set budget=$(EQUIV_BUDGET) \
  --set report=$(1).json --set log=$(1).eq.log && \
start=$$SECONDS && { $(PINNED) $(EQCHECK) --config $(1).yaml > $(1).log 2>&1; echo $$? > $(1).exit; } && \
echo "equivalence $(1): exit $$(cat $(1).exit) after $$((SECONDS - start)) s, log $(EQUIV_SLICE)/$(1).log" && \
grep -h 'Verdict' $(1).log | tail -1 | sed 's/^.*\] //'
endef
