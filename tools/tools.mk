# TOOLS
GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

# Every run is pinned to a fixed set of cores, eight at most
TOOL_THREADS ?= 8
TOOL_CPUS    ?= 0-7
PINNED        = taskset -c $(TOOL_CPUS)

# SYNTHESIS
# $(call synthesis,TOP,SOURCES,SDC,OUT_DIR,PARAMETERS,LIBERTY,LEF,DONT_USE)
# LIBERTY lists the cells first (they set the time unit) and the macros last
define synthesis
@echo "synthesis: $(1) $(5) -> $(4)"
@mkdir -p $(4) && \
SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
SYNTH_PARAMETERS='$(5)' SYNTH_LIBERTY='$(6)' SYNTH_LEF='$(7)' SYNTH_DONT_USE='$(8)' \
SYNTH_THREADS='$(TOOL_THREADS)' \
$(PINNED) $(GATESYN) --run-record $(4)/run_record.json tools/synth.tcl > $(4)/synth.log 2>&1
endef

# LAYOUT
# The stock flow's make, with the router as its OpenROAD; the level's config.mk and its
# command-line variables follow
ORFS_MAKE = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS)

# A script of OpenROAD commands on the router's databases
LAYOUT_SCRIPT = $(PINNED) $(LAYPNR) -no_init -threads $(TOOL_THREADS) -exit

# EXTRACTION
# OpenROAD extracts the routed layout for the ECO stage: the router's own extraction read some
# nets lighter than sign-off's and left pins over their slew limit that only sign-off saw
OPENROAD_SCRIPT = $(PINNED) $(OPENROAD) -no_init -threads $(TOOL_THREADS) -exit

# TIMING IN OPENSTA
# OpenSTA, the timer that sign-off runs, times the top beside the router's timer where their port
# budgets differ (make budget-timers)
STA ?= sta
STA_SCRIPT = $(PINNED) $(STA) -no_splash -no_init -exit

# PICTURES
# The router draws nothing, so pictures come from OpenROAD reading a DEF
OPENROAD_PICTURE = QT_QPA_PLATFORM=offscreen $(PINNED) $(OPENROAD) -no_init -no_splash -threads 4 -exit

# Older names of the two commands above; the level fragments use the ones that name no tool
gatesyn_synth = $(synthesis)
LAYPNR_SCRIPT = $(LAYOUT_SCRIPT)
