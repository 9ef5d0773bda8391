# ============================================================================
# config.mk
# Slice partition settings for the stock flow
# ============================================================================

export DESIGN_NAME     = horntail_slice
export DESIGN_NICKNAME = horntail_slice
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SHARED   := $(abspath $(FLOW_DIR)/../scripts)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The netlist and SDC are copied into the results folder by mk/flow.mk.
export VERILOG_FILES   = $(NETLIST)
export SDC_FILE        = $(SDC)
export FLOW_SDC        = $(SDC)

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The platform sets the list with a plain assignment, so it is overridden
# here. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 193.104 x 151.2 um, 3576 sites by 560 rows, with a two-row core margin.
# The cells and macros of the routed slice fill 62% of this core.
export DIE_AREA        = 0 0 193.104 151.2
export CORE_AREA       = 0.54 0.54 192.564 150.66

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export PRE_FLOORPLAN_TCL    = $(SHARED)/dont_use.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# Scan flops are swapped in by the floorplan hook and stitched after
# global placement, four chains on the core clock.
export SCAN_CHAIN_CLOCKS = core_clk:0-3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place.tcl

export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(SHARED)/dont_use.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Repairs see both corners. The macros have a typical view only, which both
# corners read.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The repair after the tree runs in the post hook, once the SDC has read
# the tree's mean arrival. CTS_SKEW_ARGS holds the router's skew bound.
export PRE_CTS_TCL            = $(SHARED)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(CTS_SKEW_ARGS)

# Hold inside the slice reads a few ps worse in flat timing at the top
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 15
export SKIP_REPORT_METRICS = 1
