# ==============================================================================
# Makefile
# Build, test and sign-off targets of Horntail-SF
# ==============================================================================

BUILD  := build
LEVELS := horntail_slice horntail

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The layout run (the flow's variant) that every target reads and writes
RUN ?= base

include tools/tools.mk
include tools/checks_tools.mk
include $(filter-out mk/model.mk,$(wildcard mk/*.mk))

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top

synth-slice: $(BUILD)/horntail_slice/synth/synth.v

synth-top: $(BUILD)/horntail/synth/synth.v

# ------------------------------------------------------------------------------
# Checks run on every landing
# ------------------------------------------------------------------------------

# The two levels are checked side by side on 8 threads. The slice's mutants
# take half the top's time even on 2 threads, so the top gets the other 6.
LEVEL_JOBS                := 2
BENCH_JOBS_horntail_slice ?= 2
BENCH_JOBS_horntail       ?= 6
EARLY_JOBS                ?= 4

BENCH_CHECKS  ?= lock,design,bench
TEST_CHECKS   ?= lock,design,bench,coverage,mutants

# The routed layouts are held to their constraints, macros, supplies, wiring
# and slack; a failure that signoff/pending does not list fails the step
ROUTED_CHECKS ?= macros,grid,routing,parasitics,sdc,constrained,exceptions,slack
ROUTED_JOBS   ?= 6

# Step name and command, with the wall time printed after it
timed = @start=$$(date +%s); $(2) || exit 1; echo "step $(1): $$(( $$(date +%s) - start )) s"
by_level = $(MAKE) --no-print-directory -j $(LEVEL_JOBS) --output-sync=target

.PHONY: test bench $(addprefix bench-,$(LEVELS)) early $(addprefix early-,$(LEVELS)) equiv layout
.PHONY: routed $(addprefix routed-,$(LEVELS))
test:
	$(call timed,function,$(by_level) bench BENCH_CHECKS=$(TEST_CHECKS))
	$(call timed,layout,$(MAKE) --no-print-directory layout)
	$(call timed,early,$(by_level) early)
	$(call timed,equivalence,$(by_level) equiv-layout)
	$(call timed,floorplan,$(MAKE) --no-print-directory check-floorplan)
	$(call timed,routed,$(MAKE) --no-print-directory routed)

bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) -j $(BENCH_JOBS_$*)

# Early sign-off reads the placed DEF of each level
EARLY_INPUT_horntail_slice ?= $(call flow_results,horntail_slice)/3_6_place_repair_timing.def
EARLY_INPUT_horntail       ?= $(call flow_results,horntail)/3_6_place_repair_timing.def

early: $(addprefix early-,$(LEVELS))

early-horntail_slice: $(EARLY_INPUT_horntail_slice)
	signoff run signoff/horntail_slice.toml --early $(EARLY_INPUT_horntail_slice) -j $(EARLY_JOBS)

early-horntail: $(EARLY_INPUT_horntail)
	signoff run signoff/horntail.toml --early $(EARLY_INPUT_horntail) -j $(EARLY_JOBS)

equiv: $(addprefix equiv-,$(LEVELS))

# The routed checks of each level, in a folder of their own. The top's
# checks read the slice's views, so the levels run one after the other.
routed: $(addprefix routed-,$(LEVELS))

routed-horntail: routed-horntail_slice

$(addprefix routed-,$(LEVELS)): routed-%:
	signoff run signoff/$*.toml --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/routed_$* -j $(ROUTED_JOBS)

# The flow as far as it goes. The top is synthesized against the slice's
# timing views, so the slice abstract is written by a make of its own first
# and is not written again by the second.
FLOW_LAST = $(lastword $(filter $(FLOW_TARGETS),$(FLOW_STAGES)))

layout:
	@if [ -z "$(FLOW_LAST)" ]; then echo "layout: the flow provides no stage"; exit 1; fi
	$(MAKE) --no-print-directory abstract-slice
	$(MAKE) --no-print-directory $(FLOW_LAST) -o abstract-slice

# ------------------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------------------

.PHONY: model
model:
	$(MAKE) -f mk/model.mk

# ------------------------------------------------------------------------------
# Layout and hand-off
# ------------------------------------------------------------------------------

# A fragment adds the stages that it defines to FLOW_TARGETS, and the rest
# stop here with a message
FLOW_STAGES := place route signoff handoff

.PHONY: $(FLOW_STAGES)
$(filter-out $(FLOW_TARGETS),$(FLOW_STAGES)):
	@echo "$@: the layout flow does not provide this stage yet"
	@exit 1

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(BUILD)/horntail_slice/synth $(BUILD)/horntail/synth $(BUILD)/sim
