# DESIGN
export DESIGN_NAME = riu
export DESIGN_NICKNAME = riu
export PLATFORM = asap7
# The first threshold gives flops, clock buffers, taps and ties; the cells barred come on
# make's command line, because the platform sets its own list after this file
include $(RIU_ROOT)/flow/common/asap7.mk
export ASAP7_USE_VT = $(ASAP7_VT)
export CORNER = WC

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(RIU_NETLIST)
export SDC_FILE = $(RIU_ROOT)/sdc/riu_func.sdc
export RIU_SDC = $(SDC_FILE)

# MACROS
# Slice partitions and the sensor are black boxes with their own views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(RIU_SLICE_LEF) $(RIU_SENSOR_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(RIU_SLICE_LIB) $(RIU_SENSOR_LIB)

# FLOORPLAN
# DIE_AREA and CORE_AREA are the L-shaped outline that outline.py derives from the slice's size
include $(RIU_GEOMETRY_MK)
export RIU_FLOORPLAN_TCL = $(RIU_GEOMETRY_TCL)
export FOOTPRINT_TCL = $(RIU_ROOT)/flow/riu/pins.tcl
export MACRO_PLACEMENT_TCL = $(RIU_ROOT)/flow/riu/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(RIU_ROOT)/flow/riu/tapcell.tcl
export PDN_TCL = $(RIU_ROOT)/flow/riu/pdn.tcl

# SCAN
# Flops are swapped for scan flops after the floorplan and stitched after global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RIU_ROOT)/flow/riu/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(RIU_ROOT)/flow/riu/global_place_done.tcl

# PLACEMENT
# Fences for the spine and the control pocket guide global placement, once the scan flops are in
export RIU_FENCES ?= spine pocket
# Timing-driven placement would add buffers that belong to no fence, and the port buffers come
# from regions.tcl, so that each joins the region of its port; the repairs after the fences are
# released do the timing work
export PRE_GLOBAL_PLACE_TCL = $(RIU_ROOT)/flow/riu/regions.tcl
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(RIU_ROOT)/flow/riu/detail_place_done.tcl
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
