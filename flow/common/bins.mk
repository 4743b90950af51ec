ifndef RIU_BINS_MK
RIU_BINS_MK := 1

# SPEED BINS
# One layout serves both bins: 1g0 is the core clock at 1.0 GHz, 1g2 at 1.2 GHz. The layout closes
# to the functional constraints of LAYOUT_BIN, and the project's checks that depend on the period
# take CHECK_BIN. Shift mode is the same in both bins.
BINS       := 1g0 1g2
LAYOUT_BIN ?= 1g2
CHECK_BIN  ?= $(LAYOUT_BIN)

# Sign-off configurations and their runs are named after the level with the bin's suffix
BIN_SUFFIX.1g0 :=
BIN_SUFFIX.1g2 := _1g2
BIN_PERIOD_PS.1g0 := 1000
BIN_PERIOD_PS.1g2 := 833

TOP_FUNC_SDC.1g0   := sdc/riu_func.sdc
TOP_FUNC_SDC.1g2   := sdc/riu_1g2_func.sdc
SLICE_FUNC_SDC.1g0 := sdc/riu_slice.sdc
SLICE_FUNC_SDC.1g2 := sdc/riu_slice_1g2.sdc

# $(call top_mode_sdc,MODE): the top's constraints of a mode in CHECK_BIN
top_mode_sdc = $(if $(filter func,$(1)),$(TOP_FUNC_SDC.$(CHECK_BIN)),sdc/riu_$(1).sdc)
CHECK_SUFFIX = $(BIN_SUFFIX.$(CHECK_BIN))

endif
