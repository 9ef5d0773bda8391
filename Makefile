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

BENCH_CHECKS  ?= lock,design,bench
TEST_CHECKS   ?= lock,design,bench,coverage,mutants

# The routed layouts are held to their constraints, macros, supplies, wiring
# and slack; a failure that signoff/pending does not list fails the step
ROUTED_CHECKS ?= macros,grid,routing,parasitics,sdc,constrained,exceptions,slack

# Cores of each sign-off run. A run audits the constraints of at most two
# modes at a time, whatever its cores, and the slice's three audits took 15
# minutes after its timing runs in CI, which sets the length of CI. The
# routing windows run on four threads in one core's place.
LEVEL_JOBS                 := 2
BENCH_JOBS_horntail_slice  ?= 2
BENCH_JOBS_horntail        ?= 5
EARLY_JOBS                 ?= 2
ROUTED_JOBS_horntail_slice ?= 6
ROUTED_JOBS_horntail       ?= 7
TEST_EQUIV_THREADS         ?= 2
TEST_CHECK_THREADS         ?= 2

# Step name and command, with the wall time printed after it
timed = @start=$$(date +%s); $(2) || { echo "step $(1): FAIL after $$(( $$(date +%s) - start )) s"; exit 1; }; \
    echo "step $(1): $$(( $$(date +%s) - start )) s"
by_level = $(MAKE) --no-print-directory -j $(LEVEL_JOBS) --output-sync=target
serial   = $(MAKE) --no-print-directory -j 1

TEST_STEPS = test-function-slice test-function-top test-layout-slice test-layout test-routed-top test-routed-slice \
             test-layout-checks test-grade-layout test-grade-function test-grade-routed

.PHONY: test $(TEST_STEPS)
.PHONY: bench $(addprefix bench-,$(LEVELS)) early $(addprefix early-,$(LEVELS)) equiv layout
.PHONY: routed $(addprefix routed-,$(LEVELS))

# CI runs four lanes:
#
#   slice layout (8)    -> top layout (8), routed slice (6)
#   function, slice (2) -> early, equivalence, layout checks of both tops,
#                          interrupt faults (2)
#   function, top (5)   -> routed top (7)
#   after the top's layout: the 1150 MHz grade's layout (8); after the
#   top's function checks: its function checks (2, 5); then its routed
#   checks of both levels (6, 7) and, after the release's equivalence,
#   which writes the same netlist folders, its own (2)
#
# The lanes ask for 15 cores, except while the top's layout and the slice's
# routed checks overlap with the function checks, for a few minutes, and
# while the grade's layout overlaps with the release's checks.
# The layout includes the error interrupt ECO on the routed top, and the
# top's function, routed and equivalence checks judge the top after it, with
# the patched RTL and bench.
# The slice's routed checks are the longest step, because its constraint
# audits run two modes at a time, so they start as soon as the slice's
# layout and views are written, beside the top's layout.
# The function checks need no layout. Each step's output is printed when it
# ends. After a failure no new step starts, and make fails once the running
# ones have ended.
test:
	+$(MAKE) --no-print-directory -j 5 --output-sync=line test-routed-top test-routed-slice test-layout-checks \
	    test-grade-routed

test-function-slice:
	$(call timed,function slice,$(serial) bench-horntail_slice BENCH_CHECKS=$(TEST_CHECKS))

test-function-top:
	$(call timed,function top,$(serial) bench-horntail_irq BENCH_CHECKS=$(TEST_CHECKS))

test-layout-slice:
	$(call timed,slice layout,$(serial) abstract-slice)

# The slice's views are not written again while its routed checks read it
test-layout: test-layout-slice
	$(call timed,layout,$(serial) $(FLOW_LAST) -o abstract-slice)

test-routed-top: test-layout test-function-top
	$(call timed,routed top,$(serial) routed-horntail_irq)

test-routed-slice: test-layout-slice
	$(call timed,routed slice,$(serial) routed-horntail_slice)

# The project checks that read only the layouts run on the release's top
# and on the top after the ECO, each with its own check folder, as in make
# signoff. The interrupt faults need only the patched sources.
LAYOUT_CHECK_TARGETS = $(foreach check,$(LAYOUT_CHECKS),$(check_target.$(check)))

test-layout-checks: test-layout test-function-slice
	$(call timed,early,$(serial) early)
	$(call timed,equivalence,$(serial) equiv-layout-irq RUN_THREADS=$(TEST_EQUIV_THREADS))
	$(call timed,layout checks release,$(serial) -k $(LAYOUT_CHECK_TARGETS) RUN_THREADS=$(TEST_CHECK_THREADS))
	$(call timed,layout checks ECO,$(serial) -k $(LAYOUT_CHECK_TARGETS) $(ECO_IRQ_CHECK_ARGS) RUN_THREADS=$(TEST_CHECK_THREADS))
	$(call timed,irq faults,$(serial) check-irq-faults RUN_THREADS=$(TEST_CHECK_THREADS))

# The grade's layout follows the release's, so that the two do not share
# the cores, and reuses nothing of it
test-grade-layout: test-layout
	$(call timed,grade layout,$(serial) layout-1150)

test-grade-function: test-function-top
	$(call timed,grade function,$(serial) bench-horntail_slice_1150 bench-horntail_1150)

test-grade-routed: test-grade-layout test-grade-function test-layout-checks
	$(call timed,grade routed,$(MAKE) --no-print-directory -j 2 --output-sync=target \
	    routed-horntail_slice_1150 routed-horntail_1150)
	$(call timed,grade equivalence,$(serial) equiv-layout-1150 RUN_THREADS=$(TEST_EQUIV_THREADS))

# Each run has a folder of its own, because a run empties its folder and the
# default one holds the level's whole sign-off
bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench_$* -j $(BENCH_JOBS_$*)

# Early sign-off reads the placed DEF of each level
EARLY_INPUT_horntail_slice ?= $(call flow_results,horntail_slice)/3_6_place_repair_timing.def
EARLY_INPUT_horntail       ?= $(call flow_results,horntail)/3_6_place_repair_timing.def

early: $(addprefix early-,$(LEVELS))

early-horntail_slice: $(EARLY_INPUT_horntail_slice)
	signoff run signoff/horntail_slice.toml --early $(EARLY_INPUT_horntail_slice) -j $(EARLY_JOBS)

early-horntail: $(EARLY_INPUT_horntail)
	signoff run signoff/horntail.toml --early $(EARLY_INPUT_horntail) -j $(EARLY_JOBS)

equiv: $(addprefix equiv-,$(LEVELS))

# The top's routed checks read the slice's views from the flow, not the
# slice's checks, so the levels run side by side
routed:
	+$(by_level) $(addprefix routed-,$(LEVELS))

$(addprefix routed-,$(LEVELS)): routed-%:
	signoff run signoff/$*.toml --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/routed_$* -j $(ROUTED_JOBS_$*)

# The flow as far as it goes, short of the sign-off. The top is synthesized
# against the slice's timing views, so the slice abstract is written by a
# make of its own first and is not written again by the second.
FLOW_LAST = $(lastword $(filter $(FLOW_TARGETS),$(filter-out signoff,$(FLOW_STAGES))))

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
