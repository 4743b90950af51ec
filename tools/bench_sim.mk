# TOP-LEVEL BENCH IN THE SIMULATOR
# poppy compiles and runs the bench at once, like the four-state run (four_state.mk). The bench
# ends with BENCH PASS or BENCH FAIL and exits 0 either way, so callers read its log. --cache keeps
# the compiled design between runs of the same file list. VERIFY_CPUS and VERIFY_THREADS come from
# scripts/verify.mk.
POPPY ?= poppy

# $(call bench_sim,FILE_LIST,CACHE_DIR,PLUSARGS)
bench_sim = taskset -c $(VERIFY_CPUS) $(POPPY) sim -f $(1) --top riu_tb --seed 1 -nospecify --timescale 1ns/1ps \
  --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --cache $(2) $(3)

# $(call bench_sim_ones,MODULE): the simulator's option that starts every register of one module at
# all ones, as the sign-off command's mutant runs start it
bench_sim_ones = --two-state=1 --two-state-module $(1)
