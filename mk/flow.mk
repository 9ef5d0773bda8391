# ==============================================================================
# flow.mk
# Floorplan, placement and abstract targets of both levels
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
RUN          ?= base
FLOW_THREADS ?= 8

SLICE_NETLIST ?= $(BUILD)/horntail_slice/synth/synth.v
TOP_NETLIST   ?= $(BUILD)/horntail/synth/synth.v
SLICE_SDC     ?= constraints/horntail_slice_func.sdc
TOP_SDC       ?= constraints/horntail_func.sdc

flow_work    = $(CURDIR)/$(BUILD)/$(1)/flow
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/$(RUN)
flow_reports = $(call flow_work,$(1))/reports/asap7/$(1)/$(RUN)

SLICE_RESULTS = $(call flow_results,horntail_slice)
TOP_RESULTS   = $(call flow_results,horntail)
SLICE_VIEWS   = $(BUILD)/horntail_slice/views

# ------------------------------------------------------------------------------
# Stock flow
# ------------------------------------------------------------------------------

# Synthesis has already run, so the flow starts from the copied netlist and
# SDC. Make is told not to rebuild them.
stock_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(call flow_work,$(1)) FLOW_VARIANT=$(RUN) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
    NETLIST=$(call flow_results,$(1))/1_2_yosys.v \
    SDC=$(call flow_results,$(1))/1_2_yosys.sdc \
    SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS) \
    -o $(call flow_results,$(1))/1_2_yosys.v \
    -o $(call flow_results,$(1))/1_2_yosys.sdc

# A stage is redone when the content of its inputs changes: a new netlist or
# SDC restarts the flow, and new settings restart it at the floorplan.
define flow_inputs
	@mkdir -p $(call flow_results,$(1))
	@cmp -s $(2) $(call flow_results,$(1))/1_2_yosys.v || \
	    { cp $(2) $(call flow_results,$(1))/1_2_yosys.v; rm -f $(call flow_results,$(1))/1_synth.odb; }
	@cmp -s $(3) $(call flow_results,$(1))/1_2_yosys.sdc || \
	    { cp $(3) $(call flow_results,$(1))/1_2_yosys.sdc; rm -f $(call flow_results,$(1))/1_synth.odb; }
	@cat flow/$(1)/* flow/scripts/* | sha1sum > $(call flow_results,$(1))/settings.new
	@cmp -s $(call flow_results,$(1))/settings.new $(call flow_results,$(1))/settings.sha || \
	    { mv $(call flow_results,$(1))/settings.new $(call flow_results,$(1))/settings.sha; \
	      rm -f $(call flow_results,$(1))/2_1_floorplan.odb; }
	@rm -f $(call flow_results,$(1))/settings.new
endef

# A layout as DEF, and its picture. The router's databases are read only by
# the router, so the picture is drawn from the DEF.
define flow_picture
	ODB=$(call flow_results,$(1))/$(2).odb DEF=$(call flow_results,$(1))/$(2).def \
	    $(PNR_EXE) -exit -no_init flow/scripts/write_def.tcl > $(call flow_results,$(1))/$(2).def.log 2>&1
	@mkdir -p $(BUILD)/$(1)/pictures
	DEF=$(call flow_results,$(1))/$(2).def LEFS="$(3)" PNG=$(BUILD)/$(1)/pictures/$(RUN)_$(2).png \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl \
	    > $(call flow_results,$(1))/$(2).png.log 2>&1
	@echo "picture: $(BUILD)/$(1)/pictures/$(RUN)_$(2).png"
endef

ASAP7_LEF   = $(FLOW_HOME)/platforms/asap7/lef
SLICE_LEFS  = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(ASAP7_LEF)/fakeram_256x128.lef
TOP_LEFS    = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(ASAP7_LEF)/fakeram_256x64.lef $(CURDIR)/$(SLICE_VIEWS)/horntail_slice.lef

# ------------------------------------------------------------------------------
# Slice partition
# ------------------------------------------------------------------------------

.PHONY: floorplan-slice place-slice abstract-slice

floorplan-slice: $(SLICE_NETLIST) $(SLICE_SDC)
	$(call flow_inputs,horntail_slice,$(SLICE_NETLIST),$(SLICE_SDC))
	$(call stock_flow,horntail_slice) floorplan
	$(call flow_picture,horntail_slice,2_floorplan,$(SLICE_LEFS))

# Placement ends with one round of setup repair, so that the placed timing
# is read after the repair that the stock flow otherwise leaves to the tree.
place-slice: floorplan-slice
	$(call stock_flow,horntail_slice) place place_repair_timing
	$(call flow_picture,horntail_slice,3_6_place_repair_timing,$(SLICE_LEFS))

# The abstract is written from the placed slice until it is routed. Each
# corner's Liberty comes from a session of its own, because with several
# corners loaded every view gets the slow clock-to-output. The SDC loses its
# driving cells, which would otherwise be counted into every arc.
SLICE_ABSTRACT_STAGE ?= 3_6_place_repair_timing
SLICE_CORNERS        ?= slow typ fast

abstract-slice: place-slice
	@mkdir -p $(SLICE_VIEWS)
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_VIEWS)/abstract.sdc
	for corner in $(SLICE_CORNERS); do \
	    ODB=$(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb SDC=$(SLICE_VIEWS)/abstract.sdc \
	    CORNER_NAME=$$corner VIEWS=$(SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	        $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/abstract.tcl \
	        > $(SLICE_VIEWS)/abstract_$$corner.log 2>&1 || { tail -n 20 $(SLICE_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	ls -l $(SLICE_VIEWS)

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

.PHONY: floorplan-top place-top place

floorplan-top: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEWS)/horntail_slice.lef
	$(call flow_inputs,horntail,$(TOP_NETLIST),$(TOP_SDC))
	$(call stock_flow,horntail) floorplan
	$(call flow_picture,horntail,2_floorplan,$(TOP_LEFS))

place-top: floorplan-top
	$(call stock_flow,horntail) place place_repair_timing
	$(call flow_picture,horntail,3_6_place_repair_timing,$(TOP_LEFS))

place: place-slice abstract-slice place-top

$(SLICE_VIEWS)/horntail_slice.lef:
	$(MAKE) abstract-slice

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

# The target check reads the latest placed DEF of a level, or its floorplan
# before placement. The grid-only drop run reads the floorplan.
latest_def = $(firstword $(wildcard $(call flow_results,$(1))/3_6_place_repair_timing.def \
                                    $(call flow_results,$(1))/2_floorplan.def))

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top
.PHONY: grid-drop grid-drop-slice grid-drop-top timing-slice timing-top

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	LEVEL=horntail_slice CONFIG=flow/horntail_slice/config.mk DEF=$(call latest_def,horntail_slice) \
	    LEFS="$(SLICE_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-top:
	LEVEL=horntail CONFIG=flow/horntail/config.mk DEF=$(call latest_def,horntail) \
	    LEFS="$(TOP_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl

grid-drop: grid-drop-slice grid-drop-top

grid-drop-slice:
	LEVEL=horntail_slice OUT=$(BUILD)/horntail_slice/grid/$(RUN) FLOW_HOME=$(FLOW_HOME) \
	    DEF=$(SLICE_RESULTS)/2_floorplan.def LEFS="$(SLICE_LEFS)" \
	    openroad -exit -no_init scripts/grid_drop.tcl | tee $(BUILD)/horntail_slice/grid/$(RUN).log

grid-drop-top:
	LEVEL=horntail OUT=$(BUILD)/horntail/grid/$(RUN) FLOW_HOME=$(FLOW_HOME) \
	    DEF=$(TOP_RESULTS)/2_floorplan.def LEFS="$(TOP_LEFS)" \
	    openroad -exit -no_init scripts/grid_drop.tcl | tee $(BUILD)/horntail/grid/$(RUN).log

# Placed timing at the slow corner, with the entry and issue stages of the
# lookup pipeline
SLICE_STAGES = entry lane_* *u_queue*/D  issue *u_queue* *u_group.macro_addr*/D
TOP_STAGES   = lane - *u_crossbar*/D

timing-slice:
	ODB=$(SLICE_RESULTS)/3_6_place_repair_timing.odb SDC=$(SLICE_RESULTS)/3_place.sdc FLOW_HOME=$(FLOW_HOME) \
	    EXTRA_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib" STAGES="$(SLICE_STAGES)" \
	    $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/report_placed.tcl \
	    > $(BUILD)/horntail_slice/timing_$(RUN).rpt 2>&1
	@grep -E "^(worst|tns|cell counts|SLVT|Design area)" $(BUILD)/horntail_slice/timing_$(RUN).rpt

timing-top:
	ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb SDC=$(TOP_RESULTS)/3_place.sdc FLOW_HOME=$(FLOW_HOME) \
	    EXTRA_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/horntail_slice_slow.lib" \
	    STAGES="$(TOP_STAGES)" \
	    $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/report_placed.tcl \
	    > $(BUILD)/horntail/timing_$(RUN).rpt 2>&1
	@grep -E "^(worst|tns|cell counts|SLVT|Design area)" $(BUILD)/horntail/timing_$(RUN).rpt
