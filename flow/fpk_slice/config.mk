# Layout settings of the slice partition, fpk_slice

BLOCK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export FLOW_LIB_DIR := $(abspath $(BLOCK_DIR)/../lib)

include $(KIT_MK)

export DESIGN_NAME = fpk_slice
export DESIGN_NICKNAME = fpk_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(KIT_PLATFORM_DIR)
export SDC_FILE = $(abspath $(BLOCK_DIR)/../../constraints/fpk_slice.func.sdc)
export BLOCK_SDC = $(SDC_FILE)

# Libraries
# Timing is at the slow corner. The register-file macro comes from the
# run-time copy of the kit, which no longer lists the withdrawn shape.
# Synthesis and layout use RVT and LVT only. With SLVT let in, the repairs
# of placement took it to 27% of the cells before the clock tree, against
# the specification's cap of 28%.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(KIT_MACRO_LEF.fakeregfile_64x64)
export ADDITIONAL_LIBS = $(KIT_MACRO_LIB.fakeregfile_64x64)

# Setup is repaired at the slow corner and hold at the fast one, so the
# flow loads both. It reads them at every stage, placement included, where
# the fast corner only adds hold figures to the reports.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets DONT_USE_CELLS after this file is read, so the list is
# an override. Flip-flops without a scan twin stay out, and the scan
# flip-flops are let in for the swap after the floorplan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*

# Floorplan
# The core is sized for 53% utilization once routed (standard cells, taps
# and macros over the core), from the synthesis with 96 in-flight entries
# on RVT and LVT (27,653 cells and four macros, 3,562 of the cells
# flip-flops):
#   standard cells at synthesis                      3,604 um2
#   scan flip-flops in place of plain ones, 3,562
#   at 0.0875 um2 each                                +312 um2
#   growth to the routed layout, 15%                  +587 um2
#   hold buffers on the 568 macro inputs               170 um2
#   taps and end caps                                   60 um2
#   four macros, 8.36 x 28 um                          936 um2
#   routed cell and macro area                       5,669 um2
#   core at 53%                                     10,696 um2
# A core 1.3 times taller than wide is 90.7 x 117.9 um. We take 90.72 um
# (1,680 sites of 0.054 um) by 117.99 um (437 rows of 0.27 um). A margin of
# 1.08 um all round holds the pins and the ends of the straps.
export DIE_AREA = 0 0 92.88 120.15
export CORE_AREA = 1.08 1.08 91.8 119.07

# The floorplan step would otherwise repair timing on wire-load estimates,
# before anything is placed and before the cells that the platform bars
# are set aside. In the first run that swapped 10,362 cells to a faster
# threshold and let in 883 barred cells. Synthesis has already built for
# the clock, and placement repairs on its own wires.
export REMOVE_ABC_BUFFERS = 1

export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/io.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan_swap.tcl

# Rows stop 2 um short of a macro's sides and 1.08 um (four rows) short of
# its ends, which leaves the pin side a channel for access and hold buffers.
export MACRO_PLACE_HALO = 2 1.08
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08

# Routing stops at M5, which the top's grid reaches from above
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The flow's own repair after the tree is skipped, because the port
# budgets must first be read again against the built tree.
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree builder trades skew for slack unless it is bounded. Port
# registers must stay within 30 ps of the mean arrival at every corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl

# Repair margins, in ps. Hold is repaired 20 ps past zero at both corners,
# for the extraction at sign-off and for the top's own wires to the pins.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# Fill
# Plain fillers only, in both flavours. Decap cells laid after routing can
# come too close to the wires.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# GDS
# The register files have no layout in the kit. They stay as empty cells,
# placed as instances, and sign-off treats them as black boxes.
export GDS_ALLOW_EMPTY = fake.*
