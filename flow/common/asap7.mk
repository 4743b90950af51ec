ifndef ASAP7_KIT_MK
ASAP7_KIT_MK := 1

# KIT
ASAP7_DIR     := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(ASAP7_DIR)/lef

# The first threshold gives flops, clock buffers, taps and ties
ASAP7_VT := LVT RVT SLVT

# asap7_libs CORNER: the cell Liberty of every threshold at SS, TT or FF
asap7_libs = $(foreach vt,$(ASAP7_VT), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

ASAP7_TECH_LEF := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS := $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# EXTRACTION
# A cell library only sets the units in which the platform states the via resistances
ASAP7_EXTRACT_UNITS_LIBERTY := $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# MEMORY MACROS
# The macros' Liberty is typical only, in ns: it is read after the cells
ASAP7_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
ASAP7_MACRO_LEFS := $(ASAP7_LEF_DIR)/fakeram_256x128.lef $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef

# CELLS BARRED
# Every flop must have a rising-edge scan twin with the same output (SDFH has QN only),
# so DFFHQx4, the falling-edge and the set-reset flops go, and so do latches
ASAP7_NO_SCAN_TWIN := DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
# Small cells the kit's router cannot reach well, as the platform bars them
ASAP7_HARD_PINS := *x1p*_ASAP7* *xp*_ASAP7*
# Synthesis maps no scan flop of its own
ASAP7_DONT_USE_SYNTH  := $(ASAP7_HARD_PINS) $(ASAP7_NO_SCAN_TWIN) SDF*
# Layout may size the scan flops once they are swapped in
ASAP7_DONT_USE_LAYOUT := $(ASAP7_HARD_PINS) $(ASAP7_NO_SCAN_TWIN) SDFL* ICG*

endif
