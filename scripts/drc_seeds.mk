# DRC WITH OTHER DRAWS OF WINDOWS
# The sign-off DRC of a large die runs on a sample of its 10 um windows. Each seed of DRC_SEEDS
# draws another sample at each level of DRC_SEED_LEVELS, in a run of its own, and the table gives
# per run the windows, the judged markers and the stock-rule counts, and per level the share of
# the die that all draws cover together, the sign-off run's own draw (seed 0) included when its
# report is there, and the windows covered among those at least half in rows of cells and among the
# rest. Include this file after the level fragments and tools/tools.mk.
DRC_SEEDS       ?= 11 12 13 14
DRC_SEED_LEVELS ?= riu_slice riu
DRC_SEED_JOBS   ?= 4
DRC_SEEDS_OUT    = build/drc_seeds

.PHONY: drc-seeds drc-seeds-table drc-seeds-selftest

# A run that fails does not stop the others; the target fails at the end and names them
drc-seeds:
	mkdir -p $(DRC_SEEDS_OUT)
	@failed=""; \
	for level in $(DRC_SEED_LEVELS); do for seed in $(DRC_SEEDS); do \
	  run=$(DRC_SEEDS_OUT)/$${level}_$$seed; start=$$(date +%s); \
	  $(PINNED) signoff run signoff/$$level.toml --only drc --seed $$seed -j $(DRC_SEED_JOBS) --out $$run > $$run.log 2>&1 \
	    || failed="$$failed $${level}_$$seed"; \
	  echo "drc $$level seed $$seed: $$(tail -1 $$run.log), $$(( $$(date +%s) - start )) s"; \
	done; done; \
	$(DRC_SEEDS_TABLE) || failed="$$failed table"; \
	if [ -n "$$failed" ]; then echo "drc-seeds: failed:$$failed"; exit 1; fi

# $(call drc_seed_runs,LEVEL): the table's arguments for one level's runs
drc_seed_runs = --level $(1)=signoff/$(1).toml \
  $(if $(wildcard build/signoff/$(1)/drc/violations.txt),--run $(1):0=build/signoff/$(1)) \
  $(foreach seed,$(DRC_SEEDS),--run $(1):$(seed)=$(DRC_SEEDS_OUT)/$(1)_$(seed))

# The kit's row cells (standard, tap, fill and decap cells), by which the table splits the windows
# into those mostly in rows of cells and the rest
DRC_ROW_CELLS ?= _ASAP7_75t_[A-Z]+$$

DRC_SEEDS_TABLE = $(PINNED) python3 scripts/drc_seeds.py -j $(DRC_SEED_JOBS) --row-cells '$(DRC_ROW_CELLS)' \
  $(foreach level,$(DRC_SEED_LEVELS),$(call drc_seed_runs,$(level))) \
  --table $(DRC_SEEDS_OUT)/summary.md --json $(DRC_SEEDS_OUT)/summary.json

drc-seeds-table:
	$(DRC_SEEDS_TABLE)

# SELF-TEST
# Copies of one slice run (DRC_SELFTEST_RUN) with its report missing, its report cut short, a
# garbled marker line and a window file missing must each fail; the intact copy passes. The
# window files are linked, not copied.
DRC_SELFTEST_RUN ?= $(firstword $(wildcard $(DRC_SEEDS_OUT)/riu_slice_*/drc/violations.txt build/signoff/riu_slice/drc/violations.txt))
DRC_SELFTEST      = $(DRC_SEEDS_OUT)/selftest
DRC_SELFTEST_TABLE = $(PINNED) python3 scripts/drc_seeds.py -j $(DRC_SEED_JOBS) --level riu_slice=signoff/riu_slice.toml --run riu_slice:0=

# $(call drc_seed_copy,NAME): an intact copy of the run
define drc_seed_copy
rm -rf $(DRC_SELFTEST)/$(1) && mkdir -p $(DRC_SELFTEST)/$(1)/drc && \
cp $(SELFTEST_SOURCE)/report.json $(DRC_SELFTEST)/$(1)/ && cp $(SELFTEST_SOURCE)/drc/violations.txt $(DRC_SELFTEST)/$(1)/drc/ && \
ln -s $(abspath $(SELFTEST_SOURCE))/drc/window*.gds $(DRC_SELFTEST)/$(1)/drc/
endef

# $(call drc_seed_must_fail,NAME,EXPECTED): the table must exit 1 and print the expected line
define drc_seed_must_fail
@$(DRC_SELFTEST_TABLE)$(DRC_SELFTEST)/$(1) > $(DRC_SELFTEST)/$(1).log 2>&1; status=$$?; tail -1 $(DRC_SELFTEST)/$(1).log; \
if [ $$status -eq 1 ] && grep -Eq '$(2)' $(DRC_SELFTEST)/$(1).log; then echo "self-test $(1): PASS, the table fails on the bad copy"; \
else echo "self-test $(1): FAIL, exit $$status"; exit 1; fi
endef

drc-seeds-selftest: SELFTEST_SOURCE = $(patsubst %/drc/violations.txt,%,$(DRC_SELFTEST_RUN))
drc-seeds-selftest:
	@test -n "$(DRC_SELFTEST_RUN)" || { echo "drc-seeds-selftest: no slice DRC run to copy"; exit 1; }
	@echo "self-test copies of $(SELFTEST_SOURCE)"
	@$(call drc_seed_copy,intact)
	$(DRC_SELFTEST_TABLE)$(DRC_SELFTEST)/intact > $(DRC_SELFTEST)/intact.log 2>&1 || { cat $(DRC_SELFTEST)/intact.log; exit 1; }
	@$(call drc_seed_copy,no_report) && rm $(DRC_SELFTEST)/no_report/report.json
	$(call drc_seed_must_fail,no_report,cannot run: .*no report.json)
	@$(call drc_seed_copy,cut_report) && head -c 2000 $(SELFTEST_SOURCE)/report.json > $(DRC_SELFTEST)/cut_report/report.json
	$(call drc_seed_must_fail,cut_report,cannot run: .*report.json: unparsed)
	@$(call drc_seed_copy,garbled_marker) && sed -i '3s/ [0-9.]*$$/ x/' $(DRC_SELFTEST)/garbled_marker/drc/violations.txt
	$(call drc_seed_must_fail,garbled_marker,cannot run: .*violations.txt line 3: unparsed)
	@$(call drc_seed_copy,missing_window) && rm $(DRC_SELFTEST)/missing_window/drc/window0.gds
	$(call drc_seed_must_fail,missing_window,cannot run: .*window files, the report)
	@echo "drc seeds self-test: PASS"
