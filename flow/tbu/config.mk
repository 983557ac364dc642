# Top flow settings

export DESIGN_NAME = tbu
export DESIGN_NICKNAME = tbu
export PLATFORM = asap7

# Netlist from synthesis, constraints of the functional mode
export SYNTH_NETLIST_FILES = build/tbu/synth/tbu.v
export SDC_FILE = constraints/tbu_func.sdc
# The flow drops SDC_FILE after synthesis; the clock tree and global route
# hooks read the constraints again under this name
export FLOW_SDC_FILE = constraints/tbu_func.sdc

# Libraries as in the slice, with the slice's own views at each corner
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
# The base top is built from base inputs alone: the base slice's abstract and
# views, and its GDS. The base slice does not read bc_data[289], so its view
# has no check at that pin; the top's constraints time the broadcast of that
# bit to every slice pin against the slice's input budget instead
# (constraints/tbu_func.sdc), so that the stepping-B top, which reads it and
# is changed in metal alone, needs no sizing.
export SLICE_VIEWS = build/tbu_slice/views
export ADDITIONAL_LEFS += $(SLICE_VIEWS)/tbu_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/tbu_slice_slow.lib
export ADDITIONAL_GDS = build/tbu_slice/final/tbu_slice.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tbu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tbu_slice_fast.lib

# DFFHQx4 has no scan twin, and scan flops have no asynchronous reset
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# Floorplan: two rows of four slices either side of a 60 um spine, with 8 um
# channels between slices and a 4 um margin at the die edge
export SLICE_CHANNEL = 8
SPINE_HEIGHT = 60
DIE_EDGE = 4
SLICE_SIZE := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(SLICE_VIEWS)/tbu_slice.lef 2>/dev/null)
DIE_WIDTH := $(shell echo $(SLICE_SIZE) | awk '{printf "%.3f", 4 * $$1 + 3 * $(SLICE_CHANNEL) + 2 * $(DIE_EDGE)}')
DIE_HEIGHT := $(shell echo $(SLICE_SIZE) | awk '{printf "%.3f", 2 * $$2 + $(SPINE_HEIGHT) + 2 * $(DIE_EDGE)}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN {printf "%.3f %.3f", $(DIE_WIDTH) - 1.08, $(DIE_HEIGHT) - 1.08}')
export PRE_FLOORPLAN_TCL = flow/common/floorplan_pre.tcl
# The revision field of ID: a tie-high and a tie-low cell for each of its 16
# bits (rtl/top/rev_ties.sv), dont_touch with their nets from the floorplan's
# first hook on, before its dead-logic removal and tie-fanout repair
# (flow/common/floorplan_pre.tcl), and fixed in pairs beside their read logic
# after the first global placement (flow/tbu/place_rev_ties.tcl)
export REVISION_TIES = u_apb_regs.u_rev_ties.*
export REVISION_BITS = 16
export KEEP_PORT_BUFFERS = 1
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# Slices in two rows facing the spine
export MACRO_PLACEMENT_TCL = flow/tbu/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid
export PDN_TCL = flow/tbu/pdn.tcl

# Pins: every signal pin placed and fixed where release 1.2 put it, from the
# pin table (flow/tbu/pins.csv, written once by flow/tbu/write_pin_table.py
# from release 1.2's top): primitive, clock, resets and test west, AXI and
# replay east, APB north. The pin placer then moves none.
export PRE_IO_PLACEMENT_TCL = flow/tbu/pins.tcl
export PIN_TABLE = flow/tbu/pins.csv
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Routing layers M1 to M7
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement; after the first global placement the revision field's tie
# pairs, then the spare cells are placed and fixed, and the scan chains are
# stitched by location, spare flops among them (flow/tbu/place_gp_skip_io_post.tcl);
# the first stages of the reset synchronizers and their test-mode bypass
# gates are fixed beside their ports before the second
export PLACE_DENSITY_LB_ADDON = 0.20
export PRE_GLOBAL_PLACE_TCL = flow/tbu/place_syncs.tcl
export SYNC_PORTS = rst_n por_n presetn
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/tbu/place_gp_skip_io_post.tcl
# The slices' branch gates, fixed beside each column's clock tap 1.5 um to the
# slice's side of the spine's middle line, each enable register 3 um west of
# its gate (flow/tbu/place_slice_gates.tcl)
export SLICE_GATE_OFFSET = 1.5
export SLICE_GATE_REGISTER_GAP = 3.0
# Setup repair after the placement's own repair, before legalization
export POST_RESIZE_TCL = flow/tbu/place_repair.tcl
export PLACE_SETUP_MARGIN = 0
export SCAN_CHAINS = clk 15 pclk 1
export SCAN_FIRST_PORT = 128
export SCAN_CHAIN_LIMIT = 497
export SCAN_NOT_LAST = *stage1*

# Spare cells (flow/common/spare_cells.tcl): a grid of groups over the spine
# band alone, found from the rows of slices (flow/tbu/spare_grid.tcl): tiles
# of about 20 um, each at least half free holding one group of the slice's
# mix, so that no point of the spine lies more than about 10 um from a group
# in each direction; none in a channel between slices or in the die-edge
# margin. Each spare flop takes the clock net of the nearest register on the
# core clock, the unit's gated clock or clk, never pclk (SPARE_CLOCK_PORT),
# as the placed-design check requires. The pin band is
# 5 um deep along the west, east and north edges; one trial placement finds
# where the registers land in the second global placement.
export SPARE_GRID_TCL = flow/tbu/spare_grid.tcl
export SPARE_GRID_PITCH = 20
export SPARE_GRID_MIN_FREE = 0.5
export SPARE_GRID_MIX = NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 \
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 1 OA22x2_ASAP7_75t_R 1 \
  INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 flop 1
export SPARE_FLOP_CELL = SDFHx1
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_PIN_BAND = 5
export SPARE_PIN_EDGES = W E N
export SPARE_TRIAL = 1
export SPARE_REPORT = $(REPORTS_DIR)/3_1_spare_cells.rpt
# Grid flops on the core clock: never a pclk register's clock, though the
# APB registers lie in the spine band
export SPARE_CLOCK_PORT = clk

# Clock tree: an own trunk along the spine to a tap at each slice column, with
# a branch to each slice's clock pin and a delay chain to the column's spine
# registers (flow/tbu/clock_trunk.tcl); the tree builder makes the trees below
# the chains, behind the clock gates and of pclk, with skew bounded. After the
# tree the chains are evened out against the slices' insertion delay from
# their slow view (flow/tbu/clock_balance.tcl), then the constraints are read
# again for the port budgets and timing is repaired.
export CTS_ARGS = -repair_clock_nets -max_skew 25
export PRE_CTS_TCL = flow/tbu/clock_trunk.tcl
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_L
export CLOCK_BRANCH_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_REPEATER_DISTANCE = 170
export CLOCK_CHAIN_LENGTH = 6
export CLOCK_CHAIN_CELL = BUFx4f_ASAP7_75t_L
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_BALANCE_TOLERANCE = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/tbu/clock_balance.tcl
# test_mode runs to every slice and is held constant in each mode: buffer it
export STATIC_PORTS = test_mode
export STATIC_PORT_BUFFER = BUFx4_ASAP7_75t_R

# Repair; hold once more on the global routes. The flow's design repair of
# the global routes is left out: on the routes of the third layouts it found
# one net over a limit (the inverted test_mode net, a slew of 438 ps against
# 320), and buffered 21,241 nets with 28,115 buffers, for 19,805 nets into or
# over the slices "that need sharper edges" against the switching of
# neighbouring wires (RSZ-9972, RSZ-9976), which no limit asks for; setup then
# read -518 ps (runs/fourth-layouts.rst). The nets of the static test ports
# are repaired alone there instead (flow/common/static_nets.tcl), with a
# margin for the detailed routes, and setup stays as the clock tree left it.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/common/grt_post.tcl
export STATIC_SLEW_MARGIN = 40
export STATIC_WIRE_LENGTH = 100

# Repair once more on the extracted detailed routes. The setup margin takes
# in what sign-off's extraction and its pick of the port budgets' reference
# register add on the top's input port paths, the thinnest paths in sign-off:
# on release 1.2's layout they read 14.8 to 16.5 ps (extraction) and up to
# 5 ps (reference) worse than in the flow's final repair (runs/top-setup-gap.rst).
# The hold margin keeps the input paths that this repair speeds up clear of
# hold in the shift mode, which the flow does not time: with 3 ps, one of
# them missed there by 1.7 ps (run top-setup-gap, third layout)
export POST_DETAIL_ROUTE_TCL = flow/common/drt_post.tcl
export ROUTED_SETUP_MARGIN = 35
export ROUTED_HOLD_MARGIN = 12
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
