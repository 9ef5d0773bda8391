# ==============================================================================
# handoff.mk
# Routed stages and the hand-off views of both levels
# ==============================================================================

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SDC_DIR ?= constraints
TOP_VIEWS    = $(BUILD)/horntail/views
TOP_FINAL    = $(TOP_RESULTS)_eco
TOP_CORNERS ?= slow typ fast

FLOW_TARGETS += route handoff

.PHONY: route handoff handoff-slice handoff-top abstract-top

# Both levels to GDS: the slice with its abstract, then the top with its ECO
# stage
route: gds-slice abstract-slice eco

# ------------------------------------------------------------------------------
# Views of the top
# ------------------------------------------------------------------------------

# As for the slice: one session a corner, from the SDC without its driving
# cells, with the slice's view of the same corner
abstract-top: eco
	@mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(TOP_SDC) > $(TOP_VIEWS)/abstract.sdc
	for corner in $(TOP_CORNERS); do \
	    ODB=$(TOP_FINAL)/6_final.odb SDC=$(TOP_VIEWS)/abstract.sdc DESIGN=horntail \
	    MACRO_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/horntail_slice_$$corner.lib" \
	    CORNER_NAME=$$corner VIEWS=$(TOP_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	        $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/abstract.tcl \
	        > $(TOP_VIEWS)/abstract_$$corner.log 2>&1 || { tail -n 20 $(TOP_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	ls -l $(TOP_VIEWS)

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# GDS, LEF, Liberty for each corner, netlist and SPEF of each level from its
# final database, with the SDC of each mode written out with its port
# budgets resolved on the final layout, and the one that the layout wrote
# (LEVEL_layout.sdc, func)
define handoff_copy
	@mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/6_final.gds  $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/6_final.v    $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $(2)/6_final.sdc  $(HANDOFF_DIR)/$(1)/$(1)_layout.sdc
	for mode in func scan_shift mbist; do \
	    ODB=$(2)/6_final.odb SPEF=$(2)/6_final.spef SDC=$(HANDOFF_SDC_DIR)/$(1)_$$mode.sdc \
	    MACRO_LIBS="$(5)" OUT=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
	        $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/write_mode_sdc.tcl \
	        > $(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc.log; exit 1; }; \
	done
	cp $(3)/$(1).lef     $(HANDOFF_DIR)/$(1)/
	cp $(foreach corner,$(4),$(3)/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	ls -l $(HANDOFF_DIR)/$(1)
endef

# The views are taken from the routed slice as it stands, so that the GDS is
# the file the sign-off judged: a finish run would merge it again and write
# a new file with the same content.
$(SLICE_RESULTS)/6_final.gds:
	$(MAKE) gds-slice

handoff-slice: $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/horntail_slice.lef
	$(call handoff_copy,horntail_slice,$(SLICE_RESULTS),$(SLICE_VIEWS),$(SLICE_CORNERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib)

handoff-top: abstract-top
	$(call handoff_copy,horntail,$(TOP_FINAL),$(TOP_VIEWS),$(TOP_CORNERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/horntail_slice_slow.lib)

# The top is handed off as it stands after the error interrupt ECO
handoff: handoff-slice handoff-irq
