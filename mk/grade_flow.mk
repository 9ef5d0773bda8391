# ==============================================================================
# grade_flow.mk
# Layout of the 1150 MHz grade
# ==============================================================================

# The grade runs the release's flow targets as the variant g1150, with its
# own netlists, constraints and slice views; the top after its ECO stage is
# g1150_eco, and after its port input trim g1150_trim, which is the grade's
# final top. The 1.05 GHz grade's results are not touched.
GRADE_RUN         = g1150
GRADE_SLICE_VIEWS = $(BUILD)/horntail_slice/views_1150

GRADE_1150_ARGS = GRADE=1150 RUN=$(GRADE_RUN) \
    SLICE_SDC=constraints/horntail_slice_1150_func.sdc TOP_SDC=constraints/horntail_1150_func.sdc \
    SLICE_NETLIST=$(BUILD)/horntail_slice/synth_1150/synth.v TOP_NETLIST=$(BUILD)/horntail/synth_1150/synth.v \
    SLICE_VIEWS=$(GRADE_SLICE_VIEWS)

# Every pin of both levels is placed where release 1.1 has it, at the
# floorplan and again after the pin placer's run before global placement,
# since that run moves fixed pins within their groups
GRADE_PINS_horntail_slice = $(CURDIR)/flow/grade_1150/horntail_slice_pins.tcl
GRADE_PINS_horntail       = $(CURDIR)/flow/grade_1150/horntail_pins.tcl

# The slice's large clock buffers are moved onto its VSS via stacks after
# the tree, which lowers their own drop by a third (runs/grade_1150.rst)
GRADE_SLICE_CTS = $(CURDIR)/flow/grade_1150/horntail_slice_cts_post.tcl

grade_flow_args = $(if $(filter 1150,$(GRADE)),IO_CONSTRAINTS=$(GRADE_PINS_$(1)) PRE_GLOBAL_PLACE_TCL=$(GRADE_PINS_$(1)))
FLOW_ARGS_horntail_slice = $(call grade_flow_args,horntail_slice) $(if $(filter 1150,$(GRADE)),POST_CTS_TCL=$(GRADE_SLICE_CTS))
FLOW_ARGS_horntail       = $(call grade_flow_args,horntail)
FLOW_STAMP_horntail_slice = $(if $(filter 1150,$(GRADE)),$(GRADE_PINS_horntail_slice) $(GRADE_SLICE_CTS))
FLOW_STAMP_horntail       = $(if $(filter 1150,$(GRADE)),$(GRADE_PINS_horntail))

# The pin files are generated from release 1.1's routed views and
# committed, so the grade builds without the release's layout
.PHONY: grade-1150-pins
grade-1150-pins:
	python3 scripts/release_pins.py $(BUILD)/horntail_slice/views/horntail_slice.lef $(GRADE_PINS_horntail_slice)
	python3 scripts/release_pins.py $(BUILD)/horntail/flow/results/asap7/horntail/irq/6_final.def $(GRADE_PINS_horntail)

.PHONY: synth-1150 place-1150 layout-1150 timing-1150

synth-1150:
	+$(MAKE) --no-print-directory $(BUILD)/horntail_slice/synth_1150/synth.v

# The slice's views are written by a make of their own, because the top's
# synthesis reads them when its make starts
place-1150:
	+$(MAKE) --no-print-directory abstract-slice $(GRADE_1150_ARGS)
	+$(MAKE) --no-print-directory place-top -o abstract-slice $(GRADE_1150_ARGS)

layout-1150:
	+$(MAKE) --no-print-directory abstract-slice $(GRADE_1150_ARGS)
	+$(MAKE) --no-print-directory route -o abstract-slice $(GRADE_1150_ARGS)
	+$(MAKE) --no-print-directory eco-slice-1150
	+$(MAKE) --no-print-directory trim-1150

# ------------------------------------------------------------------------------
# Hold repair of the grade's routed slice
# ------------------------------------------------------------------------------

# The sign-off picks the port budgets' reference register at each corner
# alone and read two MBIST address inputs of the slice 2.8 ps worse at FF
# than the flow did (g5: -0.7 ps). A stage after the slice's route repairs
# hold on the routed slice against its constraints read afresh
# (flow/scripts/eco_slice.tcl) and writes the variant g1150_eco, whose
# views (views_1150_eco) the top's port input trim, its sign-off, checks
# and hand-off read. The top's synthesis and flow up to its ECO stage read
# the views of the slice as the flow routed it (views_1150): both sets
# differ only in the arcs of the repaired inputs, and a view with a new
# date would make the top's synthesis and every stage after it run again.
# The stage is redone when the routed slice, the script or the slice's
# constraints change in content.
GRADE_SLICE_BASE        = $(BUILD)/horntail_slice/flow/results/asap7/horntail_slice/$(GRADE_RUN)
GRADE_SLICE_FINAL       = $(GRADE_SLICE_BASE)_eco
GRADE_SLICE_FINAL_VIEWS = $(BUILD)/horntail_slice/views_1150_eco
SLICE_ECO_STAMP_INPUTS  = $(GRADE_SLICE_BASE)/6_final.odb flow/scripts/eco_slice.tcl \
                          constraints/horntail_slice_1150_func.sdc flow/scripts/abstract.tcl

.PHONY: eco-slice-1150 eco-slice-1150-run
eco-slice-1150:
	@mkdir -p $(GRADE_SLICE_FINAL)
	@sha1sum $(SLICE_ECO_STAMP_INPUTS) | awk '{ print $$1 }' > $(GRADE_SLICE_FINAL)/eco_inputs.new
	@if cmp -s $(GRADE_SLICE_FINAL)/eco_inputs.new $(GRADE_SLICE_FINAL)/eco_inputs.sha \
	    && [ -f $(GRADE_SLICE_FINAL)/6_final.gds ] && [ -f $(GRADE_SLICE_FINAL_VIEWS)/horntail_slice_fast.lib ]; then \
	    echo "eco: the slice's $(GRADE_RUN)_eco is up to date"; rm $(GRADE_SLICE_FINAL)/eco_inputs.new; \
	else \
	    $(MAKE) --no-print-directory eco-slice-1150-run $(GRADE_1150_ARGS) RUN=$(GRADE_RUN)_eco && \
	    mv $(GRADE_SLICE_FINAL)/eco_inputs.new $(GRADE_SLICE_FINAL)/eco_inputs.sha; \
	fi

# Run with RUN set to the slice's ECO variant
SLICE_ECO_LOGS = $(call flow_work,horntail_slice)/logs/asap7/horntail_slice/$(RUN)
eco-slice-1150-run:
	@mkdir -p $(SLICE_RESULTS) $(call flow_reports,horntail_slice) $(SLICE_ECO_LOGS)
	ODB=$(GRADE_SLICE_BASE)/6_final.odb SPEF=$(GRADE_SLICE_BASE)/6_final.spef SDC=$(SLICE_SDC) \
	    RESULTS=$(SLICE_RESULTS) DRC_REPORT=$(call flow_reports,horntail_slice)/6_eco_drc.rpt FLOW_HOME=$(FLOW_HOME) \
	    SLOW_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib" \
	    FAST_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib" \
	    $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/eco_slice.tcl \
	    > $(SLICE_ECO_LOGS)/6_eco.log 2>&1 || { tail -n 20 $(SLICE_ECO_LOGS)/6_eco.log; exit 1; }
	cp $(GRADE_SLICE_BASE)/6_final.sdc $(SLICE_RESULTS)/6_final.sdc
	$(call stock_flow,horntail_slice) do-gds
	$(call flow_picture,horntail_slice,6_final,$(SLICE_LEFS))
	@grep -E '^(hold|before|after|no path|worst|tns)' $(SLICE_ECO_LOGS)/6_eco.log
	@grep 'Number of violations' $(SLICE_ECO_LOGS)/6_eco.log | tail -n 1
	+$(MAKE) --no-print-directory abstract-slice -o gds-slice $(GRADE_1150_ARGS) RUN=$(RUN) \
	    SLICE_VIEWS=$(GRADE_SLICE_FINAL_VIEWS)

# ------------------------------------------------------------------------------
# Port input trim of the grade
# ------------------------------------------------------------------------------

# The grade's port inputs keep 29 ps less window than the release's, so a
# stage after the top's ECO stage swaps cells on the port input paths that
# miss setup and takes hold buffers off them, down to a hold floor
# (flow/scripts/port_trim.tcl). Each pass times its swaps on the old wires,
# and routing then took up to 8 ps back from some paths, so the pass is run
# three times, each on the last one's routed result. The passes read the
# slice's final views and merge its final GDS. The stage is redone when the
# ECO's top, the script or the slice's final layout or views change in
# content.
GRADE_TOP_ECO   = $(BUILD)/horntail/flow/results/asap7/horntail/$(GRADE_RUN)_eco
GRADE_TOP_FINAL = $(BUILD)/horntail/flow/results/asap7/horntail/$(GRADE_RUN)_trim
TRIM_STAMP_INPUTS = $(GRADE_TOP_ECO)/6_final.odb flow/scripts/port_trim.tcl $(GRADE_SLICE_FINAL)/6_final.gds \
                    $(addprefix $(GRADE_SLICE_FINAL_VIEWS)/horntail_slice,.lef _slow.lib _typ.lib _fast.lib)
TRIM_ARGS = $(GRADE_1150_ARGS) SLICE_VIEWS=$(GRADE_SLICE_FINAL_VIEWS) ECO_SLICE_BASE=$(GRADE_RUN)_eco \
            ECO_SCRIPT=flow/scripts/port_trim.tcl

.PHONY: trim-1150
trim-1150:
	@mkdir -p $(GRADE_TOP_FINAL)
	@sha1sum $(TRIM_STAMP_INPUTS) | awk '{ print $$1 }' > $(GRADE_TOP_FINAL)/trim_inputs.new
	@if cmp -s $(GRADE_TOP_FINAL)/trim_inputs.new $(GRADE_TOP_FINAL)/trim_inputs.sha \
	    && [ -f $(GRADE_TOP_FINAL)/6_final.gds ]; then \
	    echo "trim: $(GRADE_RUN)_trim is up to date"; rm $(GRADE_TOP_FINAL)/trim_inputs.new; \
	else \
	    $(MAKE) --no-print-directory eco-top $(TRIM_ARGS) RUN=$(GRADE_RUN)_trim1 ECO_BASE=$(GRADE_RUN)_eco && \
	    $(MAKE) --no-print-directory eco-top $(TRIM_ARGS) RUN=$(GRADE_RUN)_trim2 ECO_BASE=$(GRADE_RUN)_trim1 && \
	    $(MAKE) --no-print-directory eco-top $(TRIM_ARGS) RUN=$(GRADE_RUN)_trim ECO_BASE=$(GRADE_RUN)_trim2 && \
	    mv $(GRADE_TOP_FINAL)/trim_inputs.new $(GRADE_TOP_FINAL)/trim_inputs.sha; \
	fi

# Placed and routed timing of the grade's levels
timing-1150:
	+$(MAKE) --no-print-directory timing-slice timing-top $(GRADE_1150_ARGS)

# ------------------------------------------------------------------------------
# Sign-off of the grade
# ------------------------------------------------------------------------------

# Both levels' whole runs and every project check on the grade's layouts,
# in folders of their own. The top's run reads the slice's report from the
# slice's run, so the slice runs first.
GRADE_SIGNOFF_SLICE = $(BUILD)/signoff/horntail_slice_1150
GRADE_SIGNOFF_TOP   = $(BUILD)/signoff/horntail_1150
GRADE_CHECKS        = $(BUILD)/checks_1150
GRADE_SO_LOGS       = $(BUILD)/signoff/logs_1150
GRADE_SUMMARY       = $(BUILD)/signoff/summary_1150.txt
SIGNOFF_JOBS_1150_slice ?= 6
SIGNOFF_JOBS_1150_top   ?= 8

GRADE_1150_CHECK_ARGS = $(GRADE_1150_ARGS) CHECK_RUN=$(GRADE_RUN) CHECKS_DIR=$(GRADE_CHECKS) TOP_FINAL_DIR=$(GRADE_TOP_FINAL) \
    FINAL_SLICE_VIEWS=$(GRADE_SLICE_FINAL_VIEWS) \
    SIGNOFF_TOP_RUN=$(GRADE_SIGNOFF_TOP) SIGNOFF_SLICE_RUN=$(GRADE_SIGNOFF_SLICE) \
    SIGNOFF_LOGS=$(GRADE_SO_LOGS) SIGNOFF_SUMMARY=$(GRADE_SUMMARY) \
    RESET_X_DESIGN=designs/horntail_1150.json RESET_X_BENCH=$(ECO_IRQ_SRC)/tests/reset_x_tb.sv \
    RESET_X_PACKAGE=$(ECO_IRQ_SRC)/rtl/hts_pkg.sv FLAT_SDC_PREFIX=horntail_1150_ \
    BUMP_CONFIG=signoff/horntail_1150.toml

.PHONY: signoff-1150 signoff-1150-parts signoff-1150-run-slice signoff-1150-run-top

signoff-1150-run-slice:
	signoff run signoff/horntail_slice_1150.toml -j $(SIGNOFF_JOBS_1150_slice) --out $(GRADE_SIGNOFF_SLICE) $(if $(SIGNOFF_RECORD),--record)

signoff-1150-run-top:
	signoff run signoff/horntail_1150.toml -j $(SIGNOFF_JOBS_1150_top) --out $(GRADE_SIGNOFF_TOP) $(if $(SIGNOFF_RECORD),--record)

signoff-1150:
	@rm -rf $(GRADE_SO_LOGS) && mkdir -p $(GRADE_SO_LOGS)
	+@$(MAKE) --no-print-directory signoff-1150-parts $(GRADE_1150_CHECK_ARGS)

signoff-1150-parts:
	+@$(call part,layout,layout-1150)
	+@if [ "$$(cat $(SIGNOFF_LOGS)/layout.status)" = 0 ]; then \
	    $(call part,horntail_slice,signoff-1150-run-slice); \
	    $(MAKE) --no-print-directory signoff-layout-checks; \
	    $(call part,horntail,signoff-1150-run-top); \
	    $(MAKE) --no-print-directory signoff-run-checks; fi
	+@$(MAKE) --no-print-directory signoff-summary \
	    SUMMARY_ARGS="--level horntail_slice=$(GRADE_SIGNOFF_SLICE) --level horntail=$(GRADE_SIGNOFF_TOP) \
	                  --checks $(LAYOUT_CHECKS) $(RUN_CHECKS)"

# The top's run again with every project check, beside the slice's run of
# the last make signoff-1150, whose log stays
.PHONY: signoff-1150-top signoff-1150-top-parts signoff-1150-layout-checks
signoff-1150-layout-checks:
	@mkdir -p $(GRADE_SO_LOGS)
	+@$(MAKE) --no-print-directory signoff-layout-checks $(GRADE_1150_CHECK_ARGS)

signoff-1150-top:
	@mkdir -p $(GRADE_SO_LOGS)
	+@$(MAKE) --no-print-directory signoff-1150-top-parts $(GRADE_1150_CHECK_ARGS)

signoff-1150-top-parts:
	+@$(MAKE) --no-print-directory signoff-layout-checks
	+@$(call part,horntail,signoff-1150-run-top)
	+@$(MAKE) --no-print-directory signoff-run-checks
	+@$(MAKE) --no-print-directory signoff-summary \
	    SUMMARY_ARGS="--level horntail_slice=$(GRADE_SIGNOFF_SLICE) --level horntail=$(GRADE_SIGNOFF_TOP) \
	                  --checks $(LAYOUT_CHECKS) $(RUN_CHECKS)"

# ------------------------------------------------------------------------------
# Hand-off of the grade
# ------------------------------------------------------------------------------

# The grade's views go to a folder of their own, from the final layouts of
# both levels (the slice's ECO stage and the top's trim), which the layout
# target has made: the top's flow is not consulted again here, because it
# reads the slice's views from before the slice's ECO stage. The hand-off
# writes each mode's SDC from LEVEL_MODE.sdc, so the grade's constraints
# are copied in under the released names first.
GRADE_HANDOFF_SDC = $(BUILD)/grade_1150/handoff_sdc

.PHONY: handoff-1150
handoff-1150:
	@mkdir -p $(GRADE_HANDOFF_SDC)
	for level in horntail_slice horntail; do \
	    for mode in func scan_shift mbist; do \
	        cp constraints/$${level}_1150_$$mode.sdc $(GRADE_HANDOFF_SDC)/$${level}_$$mode.sdc; \
	    done; \
	done
	+$(MAKE) --no-print-directory handoff-slice handoff-top -o eco $(GRADE_1150_ARGS) \
	    HANDOFF_DIR=$(BUILD)/handoff_1150 HANDOFF_SDC_DIR=$(GRADE_HANDOFF_SDC) TOP_VIEWS=$(BUILD)/horntail/views_1150 \
	    TOP_FINAL=$(GRADE_TOP_FINAL) SLICE_RESULTS=$(GRADE_SLICE_FINAL) SLICE_VIEWS=$(GRADE_SLICE_FINAL_VIEWS)

# ------------------------------------------------------------------------------
# Checks of the grade on every landing
# ------------------------------------------------------------------------------

# The locked bench on the grade's RTL and clock, the routed checks of both
# levels and the equivalence of their layout netlists. Each run has a folder
# of its own beside the release's.
GRADE_LEVELS = horntail_slice_1150 horntail_1150
ROUTED_JOBS_horntail_slice_1150 ?= $(ROUTED_JOBS_horntail_slice)
ROUTED_JOBS_horntail_1150       ?= $(ROUTED_JOBS_horntail)
BENCH_JOBS_horntail_slice_1150  ?= $(BENCH_JOBS_horntail_slice)
BENCH_JOBS_horntail_1150        ?= $(BENCH_JOBS_horntail)

.PHONY: $(addprefix bench-,$(GRADE_LEVELS)) $(addprefix routed-,$(GRADE_LEVELS)) equiv-layout-1150

bench-horntail_slice_1150:
	signoff run signoff/horntail_slice_1150.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench_horntail_slice_1150 \
	    -j $(BENCH_JOBS_horntail_slice_1150)

bench-horntail_1150: eco-irq-sources
	signoff run signoff/horntail_1150.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench_horntail_1150 \
	    -j $(BENCH_JOBS_horntail_1150)

routed-horntail_slice_1150:
	signoff run signoff/horntail_slice_1150.toml --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/routed_horntail_slice_1150 \
	    -j $(ROUTED_JOBS_horntail_slice_1150)

routed-horntail_1150: eco-irq-sources
	signoff run signoff/horntail_1150.toml --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/routed_horntail_1150 \
	    -j $(ROUTED_JOBS_horntail_1150)

# The slice's routed netlist against the RTL, and the final top's against
# the patched RTL, with the grade's own synthesis stages as hints
equiv-layout-1150:
	+$(MAKE) --no-print-directory equiv-layout $(GRADE_1150_ARGS) LAYOUT_ODB_horntail=$(GRADE_TOP_FINAL)/6_final.odb \
	    EQUIV_DESIGN_horntail_slice=horntail_slice_1150 EQUIV_DESIGN_horntail=horntail_1150 \
	    EQUIV_HINTS_horntail_slice=$(BUILD)/horntail_slice/synth_1150/stages \
	    EQUIV_HINTS_horntail=$(BUILD)/horntail/synth_1150/stages
