# ==============================================================================
# eco_irq.mk
# Error interrupt, a functional ECO on the released top
# ==============================================================================

ECO_IRQ_DIR     = $(BUILD)/eco_irq
ECO_IRQ_SRC     = $(ECO_IRQ_DIR)/src
ECO_IRQ_PATCHES = $(sort $(wildcard eco/irq/*.patch))
ECO_IRQ_TREES   = rtl tb tests model constraints

.PHONY: eco-irq-sources sim-irq

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The released sources stay as they are. The ECO's RTL, bench and constraints
# are a copy of them with the patches in eco/irq applied, remade whenever a
# patch or a released source changes in content.
eco-irq-sources:
	@mkdir -p $(ECO_IRQ_DIR)
	@{ cat $(ECO_IRQ_PATCHES); find $(ECO_IRQ_TREES) -type f | sort | xargs cat; } | sha1sum > $(ECO_IRQ_DIR)/sources.new
	@if cmp -s $(ECO_IRQ_DIR)/sources.new $(ECO_IRQ_DIR)/sources.sha && [ -d $(ECO_IRQ_SRC) ]; then \
	    rm $(ECO_IRQ_DIR)/sources.new; \
	else \
	    rm -rf $(ECO_IRQ_SRC) && mkdir -p $(ECO_IRQ_SRC) && \
	    cp -r $(ECO_IRQ_TREES) $(ECO_IRQ_SRC)/ && \
	    for patch in $(ECO_IRQ_PATCHES); do \
	        patch -p1 -s -d $(ECO_IRQ_SRC) < $$patch || exit 1; \
	    done && \
	    mv $(ECO_IRQ_DIR)/sources.new $(ECO_IRQ_DIR)/sources.sha; \
	fi
	@echo "eco-irq-sources: $(ECO_IRQ_SRC) from $(words $(ECO_IRQ_PATCHES)) patches"

# The patched bench in the simulator
sim-irq: eco-irq-sources
	+$(MAKE) --no-print-directory sim SIM_DESIGN=designs/horntail_irq.json SIM_DIR=$(ECO_IRQ_DIR)/sim

# ------------------------------------------------------------------------------
# Cones of the changed registers
# ------------------------------------------------------------------------------

# The release's routed top, which the ECO starts from, and the ECO's own
# variant of the top's flow
ECO_IRQ_START   = $(call flow_work,horntail)/results/asap7/horntail/base_eco
ECO_IRQ_VARIANT = irq
ECO_IRQ_RESULTS = $(call flow_work,horntail)/results/asap7/horntail/$(ECO_IRQ_VARIANT)
ECO_IRQ_LOGS    = $(call flow_work,horntail)/logs/asap7/horntail/$(ECO_IRQ_VARIANT)
ECO_IRQ_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(SLICE_VIEWS)/horntail_slice.lef
ECO_IRQ_LIBS    = $(wildcard $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,RVT LVT SLVT, \
                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))

# The patch changes the logic of the register block's fabric side only, so
# only its registers, the new ones and the new port are compared. A
# register whose input differs in structure keeps its release cone where
# the two are proved equal.
ECO_IRQ_SCOPE  ?= u_register_block.u_fabric.

.PHONY: eco-irq-cones eco-irq eco-irq-top

eco-irq-cones: eco $(BUILD)/eco_irq/synth/synth.v
	python3 scripts/eco_cones.py --release $(ECO_IRQ_START)/6_final.v --patched $(BUILD)/eco_irq/synth/synth.v \
	    --lef $(ECO_IRQ_LEFS) --liberty $(ECO_IRQ_LIBS) --scope $(ECO_IRQ_SCOPE) \
	    --tcl $(ECO_IRQ_DIR)/cells.tcl --report $(ECO_IRQ_DIR)/cones.txt

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Redone only when the release's routed top, the cones or the script change
# in content
ECO_IRQ_STAMP_INPUTS = $(ECO_IRQ_START)/6_final.odb $(ECO_IRQ_DIR)/cells.tcl flow/scripts/eco_irq.tcl \
                       $(ECO_IRQ_SRC)/constraints/horntail_func.sdc

eco-irq: eco-irq-cones
	@mkdir -p $(ECO_IRQ_RESULTS)
	@sha1sum $(ECO_IRQ_STAMP_INPUTS) | awk '{ print $$1 }' > $(ECO_IRQ_RESULTS)/eco_inputs.new
	@if cmp -s $(ECO_IRQ_RESULTS)/eco_inputs.new $(ECO_IRQ_RESULTS)/eco_inputs.sha \
	    && [ -f $(ECO_IRQ_RESULTS)/6_final.gds ]; then \
	    echo "eco-irq: $(ECO_IRQ_VARIANT) is up to date"; rm $(ECO_IRQ_RESULTS)/eco_inputs.new; \
	else \
	    $(MAKE) --no-print-directory eco-irq-top RUN=$(ECO_IRQ_VARIANT) && \
	    mv $(ECO_IRQ_RESULTS)/eco_inputs.new $(ECO_IRQ_RESULTS)/eco_inputs.sha; \
	fi

eco-irq-top: SLICE_RESULTS = $(call flow_work,horntail_slice)/results/asap7/horntail_slice/base
eco-irq-top:
	@mkdir -p $(TOP_RESULTS) $(call flow_reports,horntail) $(ECO_IRQ_LOGS)
	ODB=$(ECO_IRQ_START)/6_final.odb SDC=$(ECO_IRQ_SRC)/constraints/horntail_func.sdc \
	    ECO_CELLS=$(ECO_IRQ_DIR)/cells.tcl RESULTS=$(TOP_RESULTS) \
	    DRC_REPORT=$(call flow_reports,horntail)/6_eco_drc.rpt FLOW_HOME=$(FLOW_HOME) \
	    SLOW_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/horntail_slice_slow.lib" \
	    FAST_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/horntail_slice_fast.lib" \
	    $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/eco_irq.tcl \
	    > $(ECO_IRQ_LOGS)/6_eco.log 2>&1 || { tail -n 20 $(ECO_IRQ_LOGS)/6_eco.log; exit 1; }
	$(call stock_flow,horntail) do-gds
	$(call flow_picture,horntail,6_final,$(TOP_LEFS))
	@grep -E '^(pin |eco cells|chain 19|cells added|nets rerouted|worst)' $(ECO_IRQ_LOGS)/6_eco.log
	@grep 'Number of violations' $(ECO_IRQ_LOGS)/6_eco.log | tail -n 1

# ------------------------------------------------------------------------------
# Sign-off of the top after the ECO
# ------------------------------------------------------------------------------

# The ECO's whole run and its project checks, in folders of their own. The
# slice's whole run of the release stands, since the slice is not touched,
# and the summary reads its verdict from its report.
ECO_IRQ_RUN       = $(BUILD)/signoff/horntail_irq
ECO_IRQ_CHECKS    = $(BUILD)/checks_irq
ECO_IRQ_SO_LOGS   = $(BUILD)/signoff/logs_irq
ECO_IRQ_SUMMARY   = $(BUILD)/signoff/summary_irq.txt
SIGNOFF_JOBS_irq ?= 8

ECO_IRQ_CHECK_ARGS = CHECKS_DIR=$(ECO_IRQ_CHECKS) TOP_FINAL_DIR=$(ECO_IRQ_RESULTS) \
    SIGNOFF_TOP_RUN=$(ECO_IRQ_RUN) SIGNOFF_LOGS=$(ECO_IRQ_SO_LOGS) SIGNOFF_SUMMARY=$(ECO_IRQ_SUMMARY) \
    RESET_X_DESIGN=designs/horntail_irq.json RESET_X_BENCH=$(ECO_IRQ_SRC)/tests/reset_x_tb.sv \
    RESET_X_PACKAGE=$(ECO_IRQ_SRC)/rtl/hts_pkg.sv FLAT_SDC_DIR=$(ECO_IRQ_SRC)/constraints \
    FLOORPLAN_TOP_DEF=$(ECO_IRQ_RESULTS)/6_final.def BUMP_CONFIG=signoff/horntail_irq.toml

.PHONY: signoff-irq signoff-irq-parts signoff-irq-run

signoff-irq-run:
	signoff run signoff/horntail_irq.toml -j $(SIGNOFF_JOBS_irq) --out $(ECO_IRQ_RUN) $(if $(SIGNOFF_RECORD),--record)

# The ECO's layout, its whole run, whose levels check reads the slice's
# report, and every project check on the top after the ECO
signoff-irq:
	@rm -rf $(ECO_IRQ_SO_LOGS) && mkdir -p $(ECO_IRQ_SO_LOGS)
	+@$(MAKE) --no-print-directory signoff-irq-parts $(ECO_IRQ_CHECK_ARGS)

signoff-irq-parts:
	+@$(call part,eco_layout,eco-irq)
	+@if [ "$$(cat $(SIGNOFF_LOGS)/eco_layout.status)" = 0 ]; then \
	    $(call part,horntail,signoff-irq-run); \
	    $(MAKE) --no-print-directory signoff-layout-checks signoff-run-checks; fi
	+@$(MAKE) --no-print-directory signoff-summary \
	    SUMMARY_ARGS="--earlier-runs --level horntail_slice=$(BUILD)/signoff/horntail_slice \
	                  --level horntail=$(ECO_IRQ_RUN) --checks $(LAYOUT_CHECKS) $(RUN_CHECKS)"

# ------------------------------------------------------------------------------
# Hand-off of the top after the ECO
# ------------------------------------------------------------------------------

.PHONY: handoff-irq
handoff-irq: eco-irq
	+$(MAKE) --no-print-directory handoff-top -o eco TOP_FINAL=$(ECO_IRQ_RESULTS) TOP_VIEWS=$(ECO_IRQ_DIR)/views \
	    TOP_SDC=$(ECO_IRQ_SRC)/constraints/horntail_func.sdc HANDOFF_SDC_DIR=$(ECO_IRQ_SRC)/constraints

# ------------------------------------------------------------------------------
# Checks on every landing
# ------------------------------------------------------------------------------

# The sign-off's function checks on the patched RTL and bench, and its
# routed checks on the top after the ECO, as for the release's levels
.PHONY: bench-horntail_irq routed-horntail_irq equiv-layout-irq

bench-horntail_irq: eco-irq-sources
	signoff run signoff/horntail_irq.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench_horntail_irq -j $(BENCH_JOBS_horntail)

routed-horntail_irq: eco-irq-sources
	signoff run signoff/horntail_irq.toml --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/routed_horntail_irq -j $(ROUTED_JOBS_horntail)

# The slice's routed netlist against its RTL, and the top's after the ECO
# against the patched RTL
equiv-layout-irq: eco-irq
	+$(MAKE) --no-print-directory equiv-layout LAYOUT_ODB_horntail=$(ECO_IRQ_RESULTS)/6_final.odb \
	    EQUIV_DESIGN_horntail=horntail_irq EQUIV_HINTS_horntail=$(BUILD)/eco_irq/synth/stages

# ------------------------------------------------------------------------------
# Faults in the new logic
# ------------------------------------------------------------------------------

# The sign-off's mutant draw places none in the interrupt logic, so seven
# faults of it are kept here. Each patch is planted in a copy of the patched
# sources and must end the interrupt test with the bench's own verdict,
# BENCH FAIL; the clean copy must pass the same test first. A fault that
# does not build, or a run that stops without a verdict, is a miss.
IRQ_FAULT_DIR     = $(ECO_IRQ_DIR)/faults
IRQ_FAULT_PATCHES ?= $(sort $(wildcard tests/faults/irq/*.patch))
IRQ_FAULT_TEST    ?= +test=irq

irq_fault_copy = rm -rf $(IRQ_FAULT_DIR)/$(1) && mkdir -p $(IRQ_FAULT_DIR)/$(1) && \
    cp -r $(ECO_IRQ_SRC) $(IRQ_FAULT_DIR)/$(1)/src && \
    sed "s|build/eco_irq/src/|$(IRQ_FAULT_DIR)/$(1)/src/|" designs/horntail_irq.json > $(IRQ_FAULT_DIR)/$(1)/design.json
irq_fault_sim = $(MAKE) --no-print-directory sim SIM_DESIGN=$(IRQ_FAULT_DIR)/$(1)/design.json \
    SIM_DIR=$(IRQ_FAULT_DIR)/$(1)/sim SIM_RUNS=$(IRQ_FAULT_TEST) > $(IRQ_FAULT_DIR)/$(1)/sim.log 2>&1
irq_fault_verdict = $$(tail -n 1 $(IRQ_FAULT_DIR)/$(1)/sim/$(subst +,,$(IRQ_FAULT_TEST)).log 2>/dev/null)

.PHONY: check-irq-faults
check-irq-faults: eco-irq-sources
	@$(if $(IRQ_FAULT_PATCHES),true,echo "irq faults: FAIL, no fault in tests/faults/irq"; exit 1)
	@$(call irq_fault_copy,clean); \
	if $(call irq_fault_sim,clean) && [ "$(call irq_fault_verdict,clean)" = "BENCH PASS" ]; then \
	    echo "pass  clean copy: BENCH PASS"; \
	else echo "irq faults: FAIL, the clean copy does not pass ($(IRQ_FAULT_DIR)/clean)"; exit 1; fi
	@status=0; caught=0; \
	for patch in $(IRQ_FAULT_PATCHES); do \
	    name=$$(basename $$patch .patch); \
	    $(call irq_fault_copy,$$name); \
	    if ! patch -p1 -s -d $(IRQ_FAULT_DIR)/$$name/src < $$patch > $(IRQ_FAULT_DIR)/$$name/patch.log 2>&1; then \
	        echo "MISS  $$name: the patch does not apply"; status=1; continue; fi; \
	    $(call irq_fault_sim,$$name); \
	    verdict=$(call irq_fault_verdict,$$name); \
	    first=$$(grep -m 1 '^ERROR' $(IRQ_FAULT_DIR)/$$name/sim/*.log); \
	    if [ "$$verdict" = "BENCH FAIL" ] && [ -n "$$first" ]; then \
	        echo "pass  $$name: $$first"; caught=$$((caught + 1)); \
	    elif [ "$$verdict" = "BENCH PASS" ]; then \
	        echo "MISS  $$name: the interrupt test passed"; status=1; \
	    else \
	        echo "MISS  $$name: no verdict of the bench ($(IRQ_FAULT_DIR)/$$name)"; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "irq faults: PASS, $$caught of $(words $(IRQ_FAULT_PATCHES)) faults fail the interrupt test"; \
	else echo "irq faults: FAIL, $$caught of $(words $(IRQ_FAULT_PATCHES)) faults fail the interrupt test"; exit 1; fi
