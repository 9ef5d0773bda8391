# ==============================================================================
# Makefile
# Build, test and sign-off targets of Horntail-SF
# ==============================================================================

BUILD  := build
LEVELS := horntail_slice horntail

include tools/tools.mk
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

# Early sign-off reads the synthesized netlist until the layout gives a placed
# design, whose fragment then points these at it
EARLY_INPUT_horntail_slice ?= $(BUILD)/horntail_slice/synth/synth.v
EARLY_INPUT_horntail       ?= $(BUILD)/horntail/synth/synth.v

.PHONY: test bench early $(addprefix early-,$(LEVELS)) equiv
test: bench early

bench:
	signoff run signoff/horntail_slice.toml --only lock,design,bench
	signoff run signoff/horntail.toml --only lock,design,bench

early: $(addprefix early-,$(LEVELS))

early-horntail_slice: $(EARLY_INPUT_horntail_slice)
	signoff run signoff/horntail_slice.toml --early $(EARLY_INPUT_horntail_slice)

early-horntail: $(EARLY_INPUT_horntail)
	signoff run signoff/horntail.toml --early $(EARLY_INPUT_horntail)

equiv: $(addprefix equiv-,$(LEVELS))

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
