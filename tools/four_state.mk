# FOUR-STATE SIMULATION
# poppy compiles and runs a bench at once in four states, and exits 1 on $error or a failed
# assertion. The kit's cell models run without their timing (-nospecify), and files without a
# time scale get 1ns/1ps. VERIFY_CPUS and VERIFY_THREADS come from scripts/verify.mk.
POPPY ?= poppy

# $(call four_state,FILE_LIST,TOP,SEED,PARAMETERS)
four_state = taskset -c $(VERIFY_CPUS) $(POPPY) sim -f $(1) --top $(2) --seed $(3) \
  $(foreach parameter,$(4),-G$(parameter)) -nospecify --timescale 1ns/1ps \
  --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS)

# A failed concurrent assertion is reported on two lines, the second naming its scope
# $(call assertion_failed,LOG,NAME): true when LOG holds a failure of the assertion NAME
assertion_failed = grep -B1 -E '^ +Time: [0-9]+ +Scope: [A-Za-z0-9_.]+\.$(2)$$' $(1) | grep -q 'concurrent assertion failed'
