# ==============================================================================
# timing_classes.mk
# Slack by path class of the slice or flat top
# ==============================================================================

# ------------------------------------------------------------------------------
# Runs and constraints
# ------------------------------------------------------------------------------

# The slice alone unless a top run is given, which is then timed flat with
# the slice inside. The SDC pattern takes the mode in place of %.
CLASS_SLICE_RUN ?= $(SIGNOFF_SLICE_RUN)
CLASS_TOP_RUN   ?=
CLASS_LEVEL      = $(if $(CLASS_TOP_RUN),horntail,horntail_slice)
CLASS_SDC_DIR   ?= constraints
CLASS_SDC       ?= $(CLASS_LEVEL)_1150_%.sdc
CLASS_MODES     ?= func
CLASS_CORNERS   ?= SS FF

# One folder for each run, so the release's top and the top after an ECO
# keep their own reports
CLASS_RUN_NAME   = $(notdir $(patsubst %/,%,$(or $(CLASS_TOP_RUN),$(CLASS_SLICE_RUN))))
CLASSES_DIR     ?= $(CHECKS_DIR)/classes/$(CLASS_RUN_NAME)

# ------------------------------------------------------------------------------
# Class tables
# ------------------------------------------------------------------------------

.PHONY: timing-classes

timing-classes: check-tools
	@mkdir -p $(CLASSES_DIR)
	@runs=0; failed=0; \
	for mode in $(CLASS_MODES); do \
	    for corner in $(CLASS_CORNERS); do \
	        runs=$$((runs + 1)); \
	        report=$(CLASSES_DIR)/$(subst %,$$mode,$(basename $(CLASS_SDC))).$$corner.rpt; \
	        LEVEL=$(CLASS_LEVEL) MODE=$$mode CORNER=$$corner SDC=$(CLASS_SDC_DIR)/$(subst %,$$mode,$(CLASS_SDC)) \
	        SLICE_RUN=$(CLASS_SLICE_RUN) TOP_RUN=$(CLASS_TOP_RUN) FLOW_HOME=$(FLOW_HOME) \
	            $(CHECK_TIMER) -exit -no_init -threads $(RUN_THREADS) scripts/path_classes.tcl \
	            > $$report 2>&1; status=$$?; \
	        sed -n '/^Path classes /,/^all /p' $$report; \
	        grep '^path classes ' $$report \
	            || echo "path classes $(CLASS_LEVEL) $$mode $$corner: FAIL, no verdict in $$report"; \
	        grep -q '^path classes .*: DONE' $$report && [ $$status -eq 0 ] \
	            || failed=$$((failed + 1)); \
	        echo; \
	    done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "path classes: DONE, $$runs mode and corner runs in $(CLASSES_DIR)"; \
	else echo "path classes: FAIL, $$failed of $$runs mode and corner runs"; exit 1; fi
