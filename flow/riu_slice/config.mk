export PLATFORM        = asap7
export DESIGN_NAME     = riu_slice
export DESIGN_NICKNAME = riu_slice
export WORK_HOME       = build/riu_slice/orfs

# NETLIST AND CONSTRAINTS
# The netlist comes from synthesis (synth-slice) as 1_2_yosys.v; the stock synthesis is skipped.
# make names the constraints of the bin that the layout closes to on the flow's command line.
export SDC_FILE = sdc/riu_slice.sdc

# LIBRARIES
# The first threshold gives flops, clock buffers, taps and ties; the cells barred are given on
# make's command line, because the platform sets its own list after this file
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# Two 84 um banks stand in each ID-buffer column, which sets the core's height (176.04 um). Its
# width (122.04 um) gives 53% utilization after placement: 8,146 um2 of macros, about 100 um2
# of taps, and the synthesized cells (2,425 um2 at INGRESS_DEPTH 12, 2,570 at 16) grown by 26%,
# by floorplan repair (7%), the scan swap (12%) and placement repair (5%). The core keeps
# 1.08 um from the die edge, so the pins on the die edge stay clear of the grid's straps.
export DIE_AREA  = 0 0 124.200 178.200
export CORE_AREA = 1.080 1.080 123.120 177.120
export FOOTPRINT_TCL = flow/riu_slice/pins.tcl

# Macros: channel widths between the macro columns, in um. The dedup channel puts the eastern
# table banks' pin edge midway between two M5 straps of the grid: at 30 um a strap pair stood
# 0.3 um inside it, and the detailed router left 700 markers at those dense M4 pins.
export MACRO_PLACEMENT_TCL   = flow/riu_slice/macros.tcl
export SLICE_SCATTER_CHANNEL = 20
export SLICE_DEDUP_CHANNEL   = 33
export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 1.08

# Power grid to M6; routing M2 to M6, so the top alone uses M7 above the slice
export PDN_TCL           = flow/riu_slice/pdn.tcl
export POST_PDN_TCL      = flow/riu_slice/floorplan_done.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
# Flops are swapped for scan flops after the floorplan and stitched after global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/riu_slice/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL        = flow/riu_slice/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.45

# CLOCK TREE
# The tree is bounded in skew, so that it spends none on data paths and the port registers stay
# near the mean arrival. The memories' clock pins are taken off before it and hung on its
# register leaves after it; the constraints are then read again, so that the port delays count
# from the built tree, and setup and hold are repaired at both corners in that hook.
export PRE_CTS_TCL            = flow/riu_slice/clock_prepare.tcl
export POST_CTS_TCL           = flow/common/clock_finish.tcl
export CLOCK_TREE_SDC         = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# Each memory gets a leaf buffer of its own on the clk tree. A memory clock pin loads 25 fF (a
# register's 0.6 fF), so the buffer is a large one. It stands halfway between the leaf buffer
# and the memory: the ID buffer's northern banks lie 40 to 60 um from any register, and the
# wire is split between the net above and the buffer's own.
export MACRO_CLOCK_PORT   = clk
export MACRO_CLOCK_BUFFER = BUFx16f_ASAP7_75t_SL
export MACRO_CLOCK_NAME   = memory

# The tree is built of SLVT buffers: with the RVT ones that the tree builder picks, its five
# levels put the registers 270 ps behind the clock pin at SS (placement estimate), with SLVT
# 185 ps, and 174 ps once routed. The plan's 150 ps would need a level less, which the gated
# branches (ICGx1 and a leaf buffer behind it) prevent. The router's bound on skew comes with
# SLICE_CTS_TOOL_ARGS from the make include of the tools.
SLICE_CLOCK_BUFFERS = $(foreach size,4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(SLICE_CLOCK_BUFFERS)} $(SLICE_CTS_TOOL_ARGS)

# Hold is repaired to 15 ps beyond the limit, in ps as the constraints are: the slice's hold
# inside the top's flat timing reads a few ps worse than alone, and routing moves it further
export HOLD_SLACK_MARGIN = 15

