# TWO CORE RESETS IN QUICK SUCCESSION
# The top's RTL with the models of the sensor and memories. rst_n is asserted twice for the bin's
# minimum length, or half a cycle longer, with rst_n high for 0.5, 1, 1.5 or 2 clk cycles between,
# after a finished batch, in mid-batch and when idle after a single core reset, at eight phases of
# hclk against clk. STATUS, the unique counts and BATCH_CYCLES are read back to back from the first
# hclk cycle after the second release until each has been answered OKAY. Every answer must be ERROR
# or 0, the first one ERROR, and every register must answer OKAY within 64 hclk cycles. Each bin is a
# run of its own at its clk period, with hclk at 2 ns. Include this file after scripts/verify.mk.
RESET_PAIR      := $(BUILD)/reset_pair
RESET_PAIR_BINS := 1000 833
RESET_PAIR_LIST  = python3 scripts/four_state/file_list.py --design designs/riu.json \
  --model views/riu_sensor/riu_sensor_stim.sv --model views/riu_sensor/riu_sensor_model.sv \
  $(foreach model,$(wildcard views/models/*.sv),--model $(model)) \
  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --bench tb/riu_tb_pkg.sv --bench tb/riu_reset_pair_tb.sv

.PHONY: reset-pair reset-pair-selftest

# $(call reset_pair_bins,FILE_LIST,FOLDER): each bin's PASS or FAIL line, after the first failing
# reads; the exit status is 1 when a bin fails
define reset_pair_bins
failed=0; \
for period in $(RESET_PAIR_BINS); do \
  log=$(2)/clk_$${period}ps.log; \
  $(call four_state,$(1),riu_reset_pair_tb,1,CLK_PERIOD_PS=$$period) > $$log 2>&1; status=$$?; \
  grep -h '^reset pair FAIL at' $$log | head -100; \
  if [ $$status -eq 0 ] && grep -q '^reset pair [0-9.]* GHz: PASS' $$log; then \
    grep -h '^reset pair [0-9.]* GHz: PASS' $$log; \
  else \
    grep -h '^reset pair [0-9.]* GHz: FAIL' $$log || echo "reset pair at $$period ps: FAIL, exit $$status"; \
    echo "reset pair at $$period ps: log $$log"; failed=1; \
  fi; \
done; \
exit $$failed
endef

reset-pair:
	mkdir -p $(RESET_PAIR)
	$(RESET_PAIR_LIST) --out $(RESET_PAIR)/files.f
	@( $(call reset_pair_bins,$(RESET_PAIR)/files.f,$(RESET_PAIR)) ); status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "reset pair: PASS in both bins"; \
	else \
	  echo "reset pair: FAIL"; exit 1; \
	fi

# The bench must pass on the RTL and fail on two copies with one line changed, each with its own
# message: reads answered from the status copy without its stale flag, as release 2.0 answered them,
# must give a stale OKAY, and a status sender that sends no word after a core reset when nothing
# changed must leave the idle case's reads unanswered
RESET_PAIR_SELFTEST       := $(RESET_PAIR)/selftest
RESET_PAIR_MUTANTS        := stale_flag:riu_ctrl_regs resend:riu_ctrl_status
RESET_PAIR_EDIT_stale_flag := s/assign status_ready = status_seen \&\& !status_stale \&\& /assign status_ready = status_seen \&\& /
RESET_PAIR_EDIT_resend     := s/resend <= (resend \&\& !launch) || core_rst;/resend <= resend \&\& !launch;/
RESET_PAIR_MESSAGE_stale_flag := read of .*: OKAY with .*, expected ERROR or 0 (stale OKAY)
RESET_PAIR_MESSAGE_resend     := case [0-9]* idle, .*: not every register answered OKAY within 64 hclk cycles

reset-pair-selftest:
	mkdir -p $(RESET_PAIR_SELFTEST)
	$(RESET_PAIR_LIST) --out $(RESET_PAIR_SELFTEST)/rtl.f
	@mkdir -p $(RESET_PAIR_SELFTEST)/rtl; \
	( $(call reset_pair_bins,$(RESET_PAIR_SELFTEST)/rtl.f,$(RESET_PAIR_SELFTEST)/rtl) ) || \
	  { echo "reset pair self-test: FAIL, the RTL does not pass"; exit 1; }; \
	echo "reset pair self-test: the RTL passes"
	@failed=0; \
	for mutant in $(RESET_PAIR_MUTANTS); do \
	  name=$${mutant%%:*}; module=$${mutant#*:}; dir=$(RESET_PAIR_SELFTEST)/$$name; \
	  mkdir -p $$dir; \
	  case $$name in \
	    stale_flag) edit='$(RESET_PAIR_EDIT_stale_flag)'; message='$(RESET_PAIR_MESSAGE_stale_flag)';; \
	    *) edit='$(RESET_PAIR_EDIT_resend)'; message='$(RESET_PAIR_MESSAGE_resend)';; \
	  esac; \
	  sed "$$edit" rtl/$$module.sv > $$dir/$$module.sv; \
	  if [ "$$(diff rtl/$$module.sv $$dir/$$module.sv | grep -c '^>')" != 1 ]; then \
	    echo "reset pair self-test $$name: the edit does not change exactly one line of $$module.sv"; exit 1; fi; \
	  sed "s#$(ROOT)/rtl/$$module.sv#$$dir/$$module.sv#" $(RESET_PAIR_SELFTEST)/rtl.f > $$dir/files.f; \
	  grep -q "^$$dir/$$module.sv$$" $$dir/files.f || { echo "reset pair self-test $$name: file list not changed"; exit 1; }; \
	  ( $(call reset_pair_bins,$$dir/files.f,$$dir) ) > $$dir/summary.log; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$$message" $$dir/clk_*ps.log; then \
	    echo "reset pair self-test $$name: PASS, the copy fails: $$(grep -h -m1 "$$message" $$dir/clk_*ps.log | head -1)"; \
	    grep -h '^reset pair [0-9.]* GHz: ' $$dir/summary.log; \
	  else \
	    echo "reset pair self-test $$name: FAIL, the copy does not fail as expected (see $$dir)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
