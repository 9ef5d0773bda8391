# ============================================================================
# config.mk
# Top level settings for the stock flow
# ============================================================================

export DESIGN_NAME     = horntail
export DESIGN_NICKNAME = horntail
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SHARED   := $(abspath $(FLOW_DIR)/../scripts)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The netlist and SDC are copied into the results folder by mk/flow.mk, and
# the slice comes in as its abstract from SLICE_VIEWS.
export VERILOG_FILES   = $(NETLIST)
export SDC_FILE        = $(SDC)
export FLOW_SDC        = $(SDC)

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SLICE_VIEWS)/horntail_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SLICE_VIEWS)/horntail_slice_slow.lib
export ADDITIONAL_GDS  = $(SLICE_GDS)

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 456.192 x 352.08 um, 8448 sites by 1304 rows, with a four-row core margin:
# two 193.104 um slices and the 67.824 um spine across, two 151.2 um slices,
# the 11.88 um channel and the 35.64 um south strip up
export DIE_AREA        = 0 0 456.192 352.08
export CORE_AREA       = 1.08 1.08 455.112 351.0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_FLOORPLAN_TCL    = $(SHARED)/dont_use.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# Three chains on the core clock and one on the fabric clock. Chains 0 to
# 15 pass through the slices and are joined in the RTL.
export SCAN_CHAIN_CLOCKS = core_clk:16-18 ahb_clk:19

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place.tcl

export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(SHARED)/dont_use.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(SLICE_VIEWS)/horntail_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(SLICE_VIEWS)/horntail_slice_fast.lib

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The core clock's trunk is placed by the pre hook, and the tree builder
# grows only the leaves below its two taps, where it balances the slices'
# clock pins by the insertion delay in their views. As in the slice, repair
# after the tree runs in the post hook.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(SHARED)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(CTS_SKEW_ARGS)

# The lookup inputs carry hold buffers at the fast corner and little setup
# slack at the slow one. Repair keeps 10 ps of setup in hand, because the
# routed parasitics took about 6 ps from those paths after the last repair.
export SETUP_SLACK_MARGIN  = 10
export HOLD_SLACK_MARGIN   = 15
export SKIP_REPORT_METRICS = 1
