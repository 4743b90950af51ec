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
# make names the constraints of the bin that the layout closes to on the flow's command line
export SYNTH_NETLIST_FILES = $(RIU_NETLIST)
export SDC_FILE = $(RIU_ROOT)/sdc/riu_func.sdc
export RIU_SDC = $(SDC_FILE)

# MACROS
# Slice partitions and the sensor are black boxes with their own views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(RIU_SLICE_LEF) $(RIU_SENSOR_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(RIU_SLICE_LIB) $(RIU_SENSOR_LIB)
# The edge buffer's memories have a typical view only, which serves both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(RIU_SLICE_LIB_FAST) $(RIU_SENSOR_LIB_FAST)
# The slices' layout is merged into the GDS; the memories and the sensor are black boxes without one
export ADDITIONAL_GDS = $(RIU_SLICE_GDS)
export GDS_ALLOW_EMPTY = $(RIU_GDS_ALLOW_EMPTY)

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

# CLOCK TREE
# The tree is bounded in skew, so that it spends none on data paths and the port registers stay
# within the port-skew bound of the mean arrival. The edge buffer's and the sensor's clock pins
# are taken off before it and hung on its register leaves after it; the constraints are then
# read again, so that the port delays count from the built tree, and setup and hold are repaired
# at both corners in that hook.
export PRE_CTS_TCL            = $(RIU_ROOT)/flow/riu/clock_prepare.tcl
export POST_CTS_TCL           = $(RIU_ROOT)/flow/common/clock_finish.tcl
export CLOCK_TREE_SDC         = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30

# Each edge-buffer bank and the sensor get a clock buffer of their own on the clk tree
export MACRO_CLOCK_PORT   = clk
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_NAME   = macro

# Hold is repaired to 15 ps beyond the limit, in ps as the constraints are, because routing and
# extraction move it further
export HOLD_SLACK_MARGIN = 15

# Slew and load are repaired 20% inside their limits, because the routed top's extracted wires
# came out slower than global routing's estimate (0.342 ns at one pin against the 0.32 ns limit)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING AND FINISH
# Signals stay on M2 to M7 (above), so M8 and M9 carry power only; the stage reports are the
# project's own
export PRE_GLOBAL_ROUTE_TCL = $(RIU_ROOT)/flow/riu/global_route_prepare.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(RIU_ROOT)/flow/riu/final_prepare.tcl
