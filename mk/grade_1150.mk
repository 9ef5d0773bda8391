# ==============================================================================
# grade_1150.mk
# Constraints and pin check of the 1150 MHz grade
# ==============================================================================

GRADE_PERIOD_PS := 869
GRADE_MODES     := func scan_shift mbist
GRADE_DIR        = $(BUILD)/grade_1150
GRADE_SDC_DIR    = $(GRADE_DIR)/sdc

# Released source and grade file name of each SDC. The top's source is
# release 1.1's, the ECO's patched copy.
GRADE_SDC_PAIRS = $(foreach mode,$(GRADE_MODES), \
                    constraints/horntail_slice_$(mode).sdc:horntail_slice_1150_$(mode).sdc \
                    $(ECO_IRQ_SRC)/constraints/horntail_$(mode).sdc:horntail_1150_$(mode).sdc)

grade_sdc = python3 scripts/grade_sdc.py --period $(GRADE_PERIOD_PS) $(1) $(2)

.PHONY: grade-1150-sdc check-grade-sdc check-grade-pins

# ------------------------------------------------------------------------------
# Grade SDCs
# ------------------------------------------------------------------------------

grade-1150-sdc: eco-irq-sources
	@for pair in $(GRADE_SDC_PAIRS); do \
	    $(call grade_sdc,$${pair%%:*},constraints/$${pair##*:}) || exit 1; \
	    echo "constraints/$${pair##*:} from $${pair%%:*}"; \
	done

# The committed files must equal a fresh run of the generator, and each must
# differ from its released source only in numbers once the generator's first
# line is dropped. Both diffs are kept beside the fresh copies.
check-grade-sdc: eco-irq-sources
	@rm -rf $(GRADE_SDC_DIR) && mkdir -p $(GRADE_SDC_DIR)
	@failed=""; files=0; \
	for pair in $(GRADE_SDC_PAIRS); do \
	    source=$${pair%%:*}; name=$${pair##*:}; fresh=$(GRADE_SDC_DIR)/$$name; files=$$((files + 1)); \
	    if ! $(call grade_sdc,$$source,$$fresh) > $$fresh.log 2>&1; then \
	        cat $$fresh.log; failed="$$failed, $$name not generated"; continue; \
	    fi; \
	    if [ ! -f constraints/$$name ]; then failed="$$failed, constraints/$$name missing"; continue; fi; \
	    cmp -s $$fresh constraints/$$name || failed="$$failed, constraints/$$name differs from the generator's"; \
	    tail -n +2 constraints/$$name > $$fresh.body; \
	    diff $$source $$fresh.body > $$fresh.diff; \
	    echo "diff $$source constraints/$$name (first line dropped)"; cat $$fresh.diff; \
	    [ -s $$fresh.diff ] || echo "(no line differs)"; \
	    sed 's/[0-9][0-9]*/N/g' $$source > $$fresh.released.masked; \
	    sed 's/[0-9][0-9]*/N/g' $$fresh.body > $$fresh.grade.masked; \
	    cmp -s $$fresh.released.masked $$fresh.grade.masked || failed="$$failed, constraints/$$name changes more than numbers"; \
	done; \
	if [ -z "$$failed" ]; then \
	    echo "grade sdc: PASS, $$files files equal the generator's and differ from the release in numbers only"; \
	else \
	    echo "grade sdc: FAIL$$failed"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Pins against release 1.1
# ------------------------------------------------------------------------------

GRADE_PINS_SLICE_RELEASE ?= $(BUILD)/horntail_slice/views/horntail_slice.lef
GRADE_PINS_SLICE         ?= $(BUILD)/horntail_slice/views_1150_eco/horntail_slice.lef
GRADE_PINS_TOP_RELEASE   ?= $(BUILD)/horntail/flow/results/asap7/horntail/irq/6_final.def
GRADE_PINS_TOP           ?= $(BUILD)/horntail/flow/results/asap7/horntail/g1150_trim/6_final.def

check-grade-pins:
	@status=0; \
	python3 scripts/check_pins.py --level horntail_slice $(GRADE_PINS_SLICE_RELEASE) $(GRADE_PINS_SLICE) || status=1; \
	python3 scripts/check_pins.py --level horntail $(GRADE_PINS_TOP_RELEASE) $(GRADE_PINS_TOP) || status=1; \
	exit $$status
