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
    SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS) SLICE_GDS=$(SLICE_RESULTS)/6_final.gds \
    -o $(call flow_results,$(1))/1_2_yosys.v \
    -o $(call flow_results,$(1))/1_2_yosys.sdc \
    $(call old_hooks,$(1)) $(FLOW_ARGS_$(1))

# The stock flow also remakes a stage whose hook scripts are newer than its
# results, as in any fresh checkout. Their content is stamped below, so make
# is told to take them as old. The config names them below a folder with a
# trailing slash, so both spellings are given.
old_hooks = $(foreach hook,$(notdir $(wildcard flow/$(1)/*.tcl)),-o $(CURDIR)/flow/$(1)/$(hook) -o $(CURDIR)/flow/$(1)//$(hook))

# A stage is redone when the content of its inputs changes: a new netlist or
# SDC restarts the flow, and new settings or hooks restart it at the
# floorplan. Report and view scripts change no layout and are left out. A
# variant may add settings (FLOW_ARGS_level), which are stamped too, and the
# files they name (FLOW_STAMP_level).
LAYOUT_HOOKS = dont_use.tcl pin_groups.tcl scan_swap.tcl scan_stitch.tcl cts_pre.tcl cts_post.tcl slice_enable.tcl

define flow_inputs
	@mkdir -p $(call flow_results,$(1))
	@cmp -s $(2) $(call flow_results,$(1))/1_2_yosys.v || \
	    { cp $(2) $(call flow_results,$(1))/1_2_yosys.v; rm -f $(call flow_results,$(1))/1_synth.odb; }
	@cmp -s $(3) $(call flow_results,$(1))/1_2_yosys.sdc || \
	    { cp $(3) $(call flow_results,$(1))/1_2_yosys.sdc; rm -f $(call flow_results,$(1))/1_synth.odb; }
	@{ cat flow/$(1)/* $(addprefix flow/scripts/,$(LAYOUT_HOOKS)) $(FLOW_STAMP_$(1)); \
	   $(if $(strip $(FLOW_ARGS_$(1))),echo '$(strip $(FLOW_ARGS_$(1)))';) } | sha1sum > $(call flow_results,$(1))/settings.new
	@cmp -s $(call flow_results,$(1))/settings.new $(call flow_results,$(1))/settings.sha || \
	    { mv $(call flow_results,$(1))/settings.new $(call flow_results,$(1))/settings.sha; \
	      rm -f $(call flow_results,$(1))/2_1_floorplan.odb; }
	@rm -f $(call flow_results,$(1))/settings.new
endef

# A layout as DEF, and its picture, redone only for a newer database. The
# router's databases are read only by the router, so the picture is drawn
# from the DEF.
define flow_picture
	@mkdir -p $(BUILD)/$(1)/pictures
	@if [ $(call flow_results,$(1))/$(2).odb -nt $(BUILD)/$(1)/pictures/$(RUN)_$(2).png ]; then \
	    ODB=$(call flow_results,$(1))/$(2).odb DEF=$(call flow_results,$(1))/$(2).def \
	        $(PNR_EXE) -exit -no_init flow/scripts/write_def.tcl > $(call flow_results,$(1))/$(2).def.log 2>&1 && \
	    DEF=$(call flow_results,$(1))/$(2).def LEFS="$(3)" PNG=$(BUILD)/$(1)/pictures/$(RUN)_$(2).png \
	        QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl \
	        > $(call flow_results,$(1))/$(2).png.log 2>&1; \
	fi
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

# The tree is built after placement, and routing ends with filler cells.
.PHONY: cts-slice route-slice gds-slice

cts-slice: place-slice
	$(call stock_flow,horntail_slice) cts
	$(call flow_picture,horntail_slice,4_cts,$(SLICE_LEFS))

route-slice: cts-slice
	$(call stock_flow,horntail_slice) route
	$(call flow_picture,horntail_slice,5_route,$(SLICE_LEFS))

gds-slice: route-slice
	$(call stock_flow,horntail_slice) finish
	$(call flow_picture,horntail_slice,6_final,$(SLICE_LEFS))

# The abstract is written from the routed slice, or from an earlier stage
# named here while the top goes ahead of it. Each corner's Liberty comes
# from a session of its own, because with several corners loaded every view
# gets the slow clock-to-output. The SDC loses its driving cells, which
# would otherwise be counted into every arc.
SLICE_ABSTRACT_STAGE ?= 6_final
SLICE_CORNERS        ?= slow typ fast

# The views are written beside the old ones and replace only those whose
# content changed, because the top's flow redoes every stage after a view
# with a newer date.
abstract-slice: $(if $(filter 6_final,$(SLICE_ABSTRACT_STAGE)),gds-slice,place-slice)
	@mkdir -p $(SLICE_VIEWS)/next
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_VIEWS)/next/abstract.sdc
	for corner in $(SLICE_CORNERS); do \
	    ODB=$(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb SDC=$(SLICE_VIEWS)/next/abstract.sdc \
	    CORNER_NAME=$$corner VIEWS=$(SLICE_VIEWS)/next FLOW_HOME=$(FLOW_HOME) \
	        $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/abstract.tcl \
	        > $(SLICE_VIEWS)/abstract_$$corner.log 2>&1 || { tail -n 20 $(SLICE_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	@for view in $(SLICE_VIEWS)/next/*; do \
	    cmp -s $$view $(SLICE_VIEWS)/$$(basename $$view) || mv $$view $(SLICE_VIEWS)/; \
	done; rm -rf $(SLICE_VIEWS)/next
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

FLOW_TARGETS += place
.PHONY: cts-top route-top gds-top

cts-top: place-top
	$(call stock_flow,horntail) cts
	$(call flow_picture,horntail,4_cts,$(TOP_LEFS))

route-top: cts-top
	$(call stock_flow,horntail) route
	$(call flow_picture,horntail,5_route,$(TOP_LEFS))

# The four slices' GDS go into the merge beside the cells'. The final
# report's drop analysis needs the bump straps' resistance.
gds-top: route-top $(SLICE_RESULTS)/6_final.gds
	$(call stock_flow,horntail) finish PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/final_report_rc.tcl
	$(call flow_picture,horntail,6_final,$(TOP_LEFS))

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
.PHONY: grid-drop grid-drop-slice grid-drop-top timing-slice timing-slice-final timing-top timing-top-final

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	LEVEL=horntail_slice CONFIG=flow/horntail_slice/config.mk DEF=$(call latest_def,horntail_slice) \
	    LEFS="$(SLICE_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl

# A functional ECO's final top is judged in place of the placed one
FLOORPLAN_TOP_DEF ?= $(call latest_def,horntail)

check-floorplan-top:
	LEVEL=horntail CONFIG=flow/horntail/config.mk DEF=$(FLOORPLAN_TOP_DEF) \
	    LEFS="$(TOP_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl

grid-drop: grid-drop-slice grid-drop-top

# Each rail's map is drawn with the level's share of the supply as the top
# of its scale: 0.5% and 1.9% of 0.7 V.
define grid_drop
	@mkdir -p $(BUILD)/$(1)/grid $(BUILD)/$(1)/pictures
	LEVEL=$(1) OUT=$(BUILD)/$(1)/grid/$(RUN) FLOW_HOME=$(FLOW_HOME) \
	    DEF=$(call flow_results,$(1))/2_floorplan.def LEFS="$(2)" \
	    openroad -exit -no_init scripts/grid_drop.tcl > $(BUILD)/$(1)/grid/$(RUN).log 2>&1; \
	status=$$?; \
	grep -E "^(virus|pass|MISS)" $(BUILD)/$(1)/grid/$(RUN).log; \
	for net in VDD VSS; do \
	    python3 scripts/ir_map.py $(BUILD)/$(1)/grid/$(RUN)/$$net.drop.csv \
	        $(BUILD)/$(1)/pictures/$(RUN)_grid_$$net.png --die $(3) --limit-mv $(4); \
	done; \
	exit $$status
endef

grid-drop-slice:
	$(call grid_drop,horntail_slice,$(SLICE_LEFS),193.104 151.2,3.5)

grid-drop-top:
	$(call grid_drop,horntail,$(TOP_LEFS),456.192 352.08,13.3)

# Placed timing at the slow corner, with the entry and issue stages of the
# lookup pipeline
TOP_FINAL_STAGE ?= 6_final

SLICE_STAGES = entry lane_* *u_queue*/D  issue *u_queue* *u_group.macro_addr*/D
TOP_STAGES   = lane - *u_crossbar*/D

timing-slice:
	ODB=$(SLICE_RESULTS)/3_6_place_repair_timing.odb SDC=$(SLICE_RESULTS)/3_place.sdc FLOW_HOME=$(FLOW_HOME) \
	    EXTRA_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib" STAGES="$(SLICE_STAGES)" \
	    $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/report_placed.tcl \
	    > $(BUILD)/horntail_slice/timing_$(RUN).rpt 2>&1
	@grep -E "^(worst|tns|cell counts|SLVT|Design area)" $(BUILD)/horntail_slice/timing_$(RUN).rpt

# Extracted timing of the routed slice at both corners
timing-slice-final:
	ODB=$(SLICE_RESULTS)/6_final.odb SDC=$(SLICE_RESULTS)/1_2_yosys.sdc SPEF=$(SLICE_RESULTS)/6_final.spef \
	    FLOW_HOME=$(FLOW_HOME) \
	    SLOW_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib" \
	    FAST_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib" STAGES="$(SLICE_STAGES)" \
	    $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/report_routed.tcl \
	    > $(BUILD)/horntail_slice/timing_$(RUN)_final.rpt 2>&1
	@grep -E "^(worst|tns|Design area)" $(BUILD)/horntail_slice/timing_$(RUN)_final.rpt

# The top's routed timing sees each slice through its Liberty view
timing-top-final:
	ODB=$(TOP_RESULTS)/$(TOP_FINAL_STAGE).odb SDC=$(TOP_RESULTS)/1_2_yosys.sdc SPEF=$(TOP_RESULTS)/$(TOP_FINAL_STAGE).spef \
	    FLOW_HOME=$(FLOW_HOME) \
	    SLOW_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/horntail_slice_slow.lib" \
	    FAST_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/horntail_slice_fast.lib" \
	    STAGES="$(TOP_STAGES)" \
	    $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/report_routed.tcl \
	    > $(BUILD)/horntail/timing_$(RUN)_final.rpt 2>&1
	@grep -E "^(worst|tns|Design area)" $(BUILD)/horntail/timing_$(RUN)_final.rpt

timing-top:
	ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb SDC=$(TOP_RESULTS)/3_place.sdc FLOW_HOME=$(FLOW_HOME) \
	    EXTRA_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/horntail_slice_slow.lib" \
	    STAGES="$(TOP_STAGES)" \
	    $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/report_placed.tcl \
	    > $(BUILD)/horntail/timing_$(RUN).rpt 2>&1
	@grep -E "^(worst|tns|cell counts|SLVT|Design area)" $(BUILD)/horntail/timing_$(RUN).rpt

# ------------------------------------------------------------------------------
# Top ECO
# ------------------------------------------------------------------------------

# A routed top is repaired in place and written as a new variant (RUN), which
# takes its constraints from the base run and is merged with that run's
# slices. `make eco` writes RUN_eco from RUN, again only when the routed top
# or the ECO script has changed in content.
ECO_BASE       ?= base
ECO_SLICE_BASE ?= $(ECO_BASE)
ECO_SCRIPT     ?= flow/scripts/eco_top.tcl
ECO_RESULTS     = $(call flow_work,horntail)/results/asap7/horntail/$(ECO_BASE)
ECO_LOGS        = $(call flow_work,horntail)/logs/asap7/horntail/$(RUN)

# The release's ECO stage clocks the core reset synchronizer early (useful
# skew, specification section 14); the grade's trim stage does so for the grade
ECO_EARLY_REGISTERS_base = u_core_reset.u_reset_sync.u_sync.second_stage$$_DFF_P_

.PHONY: eco-top
eco-top: SLICE_RESULTS = $(call flow_work,horntail_slice)/results/asap7/horntail_slice/$(ECO_SLICE_BASE)
eco-top: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(TOP_RESULTS) $(call flow_reports,horntail) $(ECO_LOGS)
	ODB=$(ECO_RESULTS)/6_final.odb SDC=$(ECO_RESULTS)/6_final.sdc SPEF=$(ECO_RESULTS)/6_final.spef \
	    RESULTS=$(TOP_RESULTS) DRC_REPORT=$(call flow_reports,horntail)/6_eco_drc.rpt FLOW_HOME=$(FLOW_HOME) \
	    ECO_EARLY_REGISTERS='$(ECO_EARLY_REGISTERS_$(ECO_BASE))' \
	    SLOW_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/horntail_slice_slow.lib" \
	    FAST_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/horntail_slice_fast.lib" \
	    $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(ECO_SCRIPT) \
	    > $(ECO_LOGS)/6_eco.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_eco.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.sdc
	$(call stock_flow,horntail) do-gds
	$(call flow_picture,horntail,6_final,$(TOP_LEFS))
	@grep -E '^(scan_en tree|violator|  [A-Z]|hold|worst|tns)' $(ECO_LOGS)/6_eco.log
	@grep 'Number of violations' $(ECO_LOGS)/6_eco.log | tail -n 1

ECO_STAMP_INPUTS = $(TOP_RESULTS)/6_final.odb flow/scripts/eco_top.tcl flow/scripts/port_trim.tcl

# The release's ECO stage is followed by three passes of the port input trim
# (flow/scripts/port_trim.tcl), as the grade's is, and the last pass writes
# the release's final top. After the slice's scan enable and port buffer
# changes, the ECO stage left lookup_addr[143] into g_port[3] at -8.2 ps
# behind three hold buffers (g10), which the trim's swaps are for.
release_trim = export TRIM_AREA_GROWTH=1.6 && $(MAKE) --no-print-directory eco-top RUN=$(RUN)_eco0 ECO_BASE=$(RUN) && \
    $(MAKE) --no-print-directory eco-top RUN=$(RUN)_eco1 ECO_BASE=$(RUN)_eco0 ECO_SLICE_BASE=$(RUN) \
        ECO_SCRIPT=flow/scripts/port_trim.tcl && \
    $(MAKE) --no-print-directory eco-top RUN=$(RUN)_eco2 ECO_BASE=$(RUN)_eco1 ECO_SLICE_BASE=$(RUN) \
        ECO_SCRIPT=flow/scripts/port_trim.tcl && \
    $(MAKE) --no-print-directory eco-top RUN=$(RUN)_eco ECO_BASE=$(RUN)_eco2 ECO_SLICE_BASE=$(RUN) \
        ECO_SCRIPT=flow/scripts/port_trim.tcl

.PHONY: eco
eco: gds-top
	@mkdir -p $(TOP_RESULTS)_eco
	@sha1sum $(ECO_STAMP_INPUTS) | awk '{ print $$1 }' > $(TOP_RESULTS)_eco/eco_inputs.new
	@if cmp -s $(TOP_RESULTS)_eco/eco_inputs.new $(TOP_RESULTS)_eco/eco_inputs.sha \
	    && [ -f $(TOP_RESULTS)_eco/6_final.gds ]; then \
	    echo "eco: $(RUN)_eco is up to date"; rm $(TOP_RESULTS)_eco/eco_inputs.new; \
	else \
	    $(if $(filter base,$(RUN)),$(release_trim),$(MAKE) --no-print-directory eco-top RUN=$(RUN)_eco ECO_BASE=$(RUN)) && \
	    mv $(TOP_RESULTS)_eco/eco_inputs.new $(TOP_RESULTS)_eco/eco_inputs.sha; \
	fi


# ------------------------------------------------------------------------------
# Bump straps against the kit deck's wide-metal rules
# ------------------------------------------------------------------------------

WIDE_METAL_GDS ?= $(TOP_RESULTS)_eco/6_final.gds

.PHONY: check-wide-metal
check-wide-metal:
	@mkdir -p $(BUILD)/checks/wide_metal
	python3 scripts/wide_metal_drc.py $(WIDE_METAL_GDS) \
	    --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --work $(BUILD)/checks/wide_metal
