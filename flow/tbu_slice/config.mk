# Slice flow settings

export DESIGN_NAME = tbu_slice
export DESIGN_NICKNAME = tbu_slice
export PLATFORM = asap7

# Netlist from synthesis, constraints of the functional mode
export SYNTH_NETLIST_FILES = build/tbu_slice/synth/tbu_slice.v
export SDC_FILE = constraints/tbu_slice_func.sdc
# The flow drops SDC_FILE after synthesis; the clock tree and global route
# hooks read the constraints again under this name
export FLOW_SDC_FILE = constraints/tbu_slice_func.sdc

# Libraries: low, regular and super-low threshold cells; LVT gives the flops
# and clock buffers. Both corners carry the SRAMs' typical views.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# DFFHQx4 has no scan twin, and scan flops have no asynchronous reset
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# Floorplan: core sized from the netlist with room for scan, taps, clock
# tree and repair, so that the final layout is near 52% cells and macros
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 0.77
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/common/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# Macros along the north edge, pins facing the logic between each pair
export MACRO_PLACEMENT_TCL = flow/tbu_slice/macros.tcl
export MACRO_PLACE_HALO = 1.5 1.5
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5

# Power grid
export PDN_TCL = flow/tbu_slice/pdn.tcl

# Pins on the south edge, which faces the spine
export PRE_IO_PLACEMENT_TCL = flow/tbu_slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5

# Routing layers M1 to M6
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement; after the first global placement the spare cells are placed and
# fixed, then the scan chains stitched by location, spare flops among them
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/place_gp_skip_io_post.tcl
export SCAN_CHAINS = clk 16
export SCAN_FIRST_PORT = 0
export SCAN_CHAIN_LIMIT = 497

# Spare cells (flow/common/spare_cells.tcl): a grid of groups over the core
# less the macros, their halos and the pin band, tiles of about 15 um, each
# tile at least half free holding one group; dense groups and reserved flops
# beside the registers where late changes land (flow/tbu_slice/spare_dense.tcl).
# The pin band is 5 um deep along the south edge: in the routed slice of
# release 1.1, 719 of the 1,023 port buffers lie within 5 um of that edge.
export SPARE_GRID_TCL = flow/tbu_slice/spare_grid.tcl
export SPARE_DENSE_TCL = flow/tbu_slice/spare_dense.tcl
export SPARE_GRID_PITCH = 15
export SPARE_GRID_MIN_FREE = 0.5
export SPARE_GRID_MIX = NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 \
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 1 OA22x2_ASAP7_75t_R 1 \
  INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 flop 1
export SPARE_FLOP_CELL = SDFHx1
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_PIN_BAND = 5
export SPARE_PIN_EDGES = S
export SPARE_TRIAL = 3
export SPARE_REPORT = $(REPORTS_DIR)/3_1_spare_cells.rpt

# Clock tree: skew bounded, since the tree builder otherwise spends skew on
# timing; the constraints are read again after the tree for the port budgets
export CTS_ARGS = -repair_clock_nets -max_skew 25
export PRE_CTS_TCL = flow/common/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/cts_post.tcl

# Repair; hold once more on the global routes
export POST_GLOBAL_ROUTE_TCL = flow/common/grt_post.tcl
# A setup margin, since the slice's timing view states a minimum period
# without the common clock path's credit: 911 ps at the slow corner against
# the 909 ps clock when the slice met it with 33 ps to spare
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
