export PLATFORM        = asap7
export DESIGN_NAME     = ime_top
export DESIGN_NICKNAME = ime_top

LEVEL_DIR  = $(PROJECT_ROOT)/flow/ime_top
COMMON_DIR = $(PROJECT_ROOT)/flow/common
LANE_VIEWS ?= $(PROJECT_ROOT)/build/flow/ime_lane/views
BANK_LIB   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
# The lanes are hard macros here, so their RTL stays out.
export VERILOG_FILES          = $(shell $(PYTHON_EXE) $(COMMON_DIR)/rtl_files.py ime_top --exclude ime_lane)
export SDC_FILE               = $(PROJECT_ROOT)/constraints/ime_top_flow.sdc
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) is slow at 1 GHz at the slow corner.
export ADDER_MAP_FILE =

# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# The stage reports took up to five minutes a stage at this size, and
# make top-timing reports each mode and corner on its own.
export SKIP_REPORT_METRICS = 1

# MACROS
# Until the lane is routed, its views come from its placed or clock tree database.
export ADDITIONAL_LEFS = $(LANE_VIEWS)/ime_lane.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/ime_lane_slow.lib $(BANK_LIB)
LANE_GDS ?= $(PROJECT_ROOT)/build/flow/ime_lane/results/asap7/ime_lane/base/6_final.gds
ifneq ($(wildcard $(LANE_GDS)),)
export ADDITIONAL_GDS  = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*
else
# Until the lane is routed, its cell stays empty in the top's GDS.
export GDS_ALLOW_EMPTY = fake.*|ime_lane
endif

# TIMING CORNERS
# The register file has a typical view only, which serves both corners. The
# timer skips a library name that it has read already, so the fast corner
# reads a run-time copy under another name.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/ime_lane_slow.lib $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/ime_lane_fast.lib $(WORK_HOME)/fakeregfile_128x64_fast.lib

# FLOORPLAN
-include $(WORK_HOME)/outline.mk
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY                 = 0.50
export PRE_IO_PLACEMENT_TCL          = $(LEVEL_DIR)/pins.tcl
# The spots are taken in the pass without pins as well, so that the chains,
# stitched by location after it, link the spot registers where they stand.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(LEVEL_DIR)/register_spots.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_chains.tcl
export PRE_GLOBAL_PLACE_TCL          = $(LEVEL_DIR)/register_spots.tcl
export POST_GLOBAL_PLACE_TCL         = $(LEVEL_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL          = $(LEVEL_DIR)/keep_out_cells.tcl
# Port buffers are put in by global_place.tcl, one per port, beside the pin.
export DONT_BUFFER_PORTS             = 1
export PORT_BUFFER_CELL              = BUFx4_ASAP7_75t_L

# CLOCK TREE
# clk_core runs on a spine of its own (CLOCK_SPINE_*), and the tree builder
# only adds the register trees below the taps.
export PRE_CTS_TCL         = $(LEVEL_DIR)/clock_spine.tcl
export POST_CTS_TCL        = $(LEVEL_DIR)/post_cts.tcl
export CTS_BUF_LIST        = BUFx12_ASAP7_75t_L
export CLOCK_SPINE_BUFFER  = BUFx16f_ASAP7_75t_L
export CLOCK_SPINE_SEGMENT = 195
export CLOCK_SPINE_LAYERS  = M6-M7
export CLOCK_TAP_BUFFER    = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_BUFFER  = BUFx4_ASAP7_75t_L
export CLOCK_LANE_LIB      = $(LANE_VIEWS)/ime_lane_slow.lib
export CLOCK_BALANCE_TOLERANCE = 10
# A register branch beside the root for the registers nearer to the die's
# centre than to any tap (clock_spine.tcl), off: balanced at the tree stage,
# where clock wires are estimated on M5, it read the top's registers at 615.4
# to 667.4 ps, but at global route on run 6's placement the spine on M6 and
# M7 reached the taps about 120 ps earlier while the centre branch's delay
# chain, cell delay, did not, so the centre's registers came at 648.8 to
# 672.4 ps against 497.7 to 553.7 ps under the taps (func setup at SS
# -141.8 ps, hold -108.0 ps, against +13.0 and +51.5 ps without it).
export CLOCK_CENTRE_BRANCH ?= 0
# Sinks on one register buffer at most: a tap with more gets more register
# buffers on its own spine net, each with a tree of its own
# (clock_spine.tcl). On a copy of run 6's placed top, 600 gave every
# register tree four buffers (the register buffer counted) where taps 3 and
# 4 had been six deep, and the top's registers at the tree stage spread
# over 657.4 to 717.4 ps against the lanes' mean of about 696 ps (612.2 to
# 709.0 ps against 646.7 ps without it).
export CLOCK_TAP_SINKS ?= 600
# Leaf balance after the lane balance (leaf_balance.tcl), off: at the tree it
# narrowed the leaves but not the routed spread between taps.
export CLOCK_LEAF_BALANCE ?= 0

export HOLD_SLACK_MARGIN      = 20

# Slew and capacitance are repaired to 80% of Liberty's limits, at placement,
# after the tree and on the global routes: the routed closure top read slews
# up to 60% over the limit on nets that the repair on estimates had met.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

export SKIP_CTS_REPAIR_TIMING = 1

# Setup and hold are repaired after the tree and again on the global routes
# (post_grt.tcl), in place of the flow's incremental repair, which stays off.
export TNS_END_PERCENT         = 10
export SKIP_LAST_GASP          = 1
export CTS_REPAIR_SETUP        = 1
export CTS_SETUP_ITERATIONS    = 600
# The 5% cap ran out at 3,309 buffers with 955 endpoints still short by up to
# 34 ps at the fast corner once the register port's read data and the links
# between the cfg_clk and clk_core trees are set aside, which is up to 2,700
# buffers more.
export CTS_HOLD_BUFFER_PERCENT = 10
export SKIP_INCREMENTAL_REPAIR = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/lane_tracks.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_grt.tcl
export GRT_REPAIR ?= 1
