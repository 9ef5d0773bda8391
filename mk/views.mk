# ==============================================================================
# views.mk
# Hand-off views checked against their own layouts
# ==============================================================================

VIEWS_DIR       = $(BUILD)/checks/views
VIEWS_HANDOFF   = $(BUILD)/handoff
VIEWS_NLDM      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_CORNERS  ?= slow typ fast
VIEWS_MODES    ?= func scan_shift mbist layout

# The views are written by the layout tool's timer, so the layout is timed
# here by sta, the timer of the sign-off
VIEWS_TIMER    ?= sta

.PHONY: check-views check-liberty check-handoff-sdc check-views-faults

check-views: check-liberty check-handoff-sdc

# ------------------------------------------------------------------------------
# Slice Liberty against the slice's layout timing
# ------------------------------------------------------------------------------

# The view of each corner is checked against the layout timed at the same
# corner, unless VIEWS_VIEW_CORNER names another view
VIEWS_VIEW_CORNER ?=
VIEWS_SLICE        = $(VIEWS_HANDOFF)/horntail_slice

check-liberty:
	@mkdir -p $(VIEWS_DIR)
	@$(if $(VIEWS_CORNERS),true,echo "liberty views: FAIL, no corner given"; exit 1)
	@failed=0; for corner in $(VIEWS_CORNERS); do \
	    view=$(VIEWS_SLICE)/horntail_slice_$(or $(VIEWS_VIEW_CORNER),$$corner).lib; \
	    python3 scripts/liberty_check.py --corner $$corner --view $$view \
	        --netlist $(VIEWS_SLICE)/horntail_slice.v --spef $(VIEWS_SLICE)/horntail_slice.spef \
	        --work $(VIEWS_DIR)/$$corner --flow-home $(FLOW_HOME) --timer $(VIEWS_TIMER) \
	        --threads $(RUN_THREADS) > $(VIEWS_DIR)/$$corner.txt 2>&1; status=$$?; \
	    grep '^liberty view ' $(VIEWS_DIR)/$$corner.txt \
	        || echo "liberty view $$corner: FAIL, no verdict in $(VIEWS_DIR)/$$corner.txt"; \
	    grep -q '^liberty view .*: PASS' $(VIEWS_DIR)/$$corner.txt && [ $$status -eq 0 ] \
	        || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "liberty views: PASS, $(words $(VIEWS_CORNERS)) corners"; \
	else echo "liberty views: FAIL, $$failed of $(words $(VIEWS_CORNERS)) corners"; exit 1; fi

# ------------------------------------------------------------------------------
# Hand-off SDC without the sign-off's sdc.tcl
# ------------------------------------------------------------------------------

VIEWS_KIT_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(VIEWS_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2201*.lib*) \
                   $(wildcard $(VIEWS_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_211120.lib.gz))
VIEWS_LIBS_horntail_slice = $(VIEWS_KIT_LIBS) $(VIEWS_NLDM)/fakeram_256x128.lib
VIEWS_LIBS_horntail       = $(VIEWS_KIT_LIBS) $(VIEWS_NLDM)/fakeram_256x64.lib \
                            $(VIEWS_SLICE)/horntail_slice_slow.lib

VIEWS_SDC_horntail_slice ?= $(foreach mode,$(VIEWS_MODES),$(VIEWS_HANDOFF)/horntail_slice/horntail_slice_$(mode).sdc)
VIEWS_SDC_horntail       ?= $(foreach mode,$(VIEWS_MODES),$(VIEWS_HANDOFF)/horntail/horntail_$(mode).sdc)

# Each file is read in a session of its own against its level's netlist
check-handoff-sdc:
	@mkdir -p $(VIEWS_DIR)/sdc
	@failed=0; files=0; \
	for level in horntail_slice horntail; do \
	    case $$level in \
	        horntail_slice) libs="$(VIEWS_LIBS_horntail_slice)"; sdcs="$(VIEWS_SDC_horntail_slice)";; \
	        *)              libs="$(VIEWS_LIBS_horntail)";       sdcs="$(VIEWS_SDC_horntail)";; \
	    esac; \
	    for sdc in $$sdcs; do \
	        files=$$((files + 1)); \
	        log=$(VIEWS_DIR)/sdc/$$(basename $$sdc .sdc).log; \
	        LIBS="$$libs" NETLIST=$(VIEWS_HANDOFF)/$$level/$$level.v DESIGN=$$level SDC=$$sdc \
	            $(VIEWS_TIMER) -no_init -exit scripts/sdc_standalone.tcl > $$log 2>&1; status=$$?; \
	        grep '^handoff sdc ' $$log || echo "handoff sdc $$(basename $$sdc): FAIL, no verdict in $$log"; \
	        grep -q '^handoff sdc .*: PASS' $$log && [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	    done; \
	done; \
	if [ $$files -eq 0 ]; then echo "handoff sdc: FAIL, no file given"; exit 1; fi; \
	if [ $$failed -eq 0 ]; then echo "handoff sdc: PASS, $$files files read without sourcing any file"; \
	else echo "handoff sdc: FAIL, $$failed of $$files files"; exit 1; fi

# ------------------------------------------------------------------------------
# Both checks on a bad input
# ------------------------------------------------------------------------------

# The fast view against the slow layout timing, and a layout SDC that
# sources the sign-off's sdc.tcl
VIEWS_FAULTS = $(VIEWS_DIR)/faults

views_expect_failure = if $(MAKE) --no-print-directory $(1) > $(VIEWS_FAULTS)/$(2).log 2>&1; then \
        echo "MISS  $(2): $(firstword $(1)) passed on its bad input"; status=1; \
    elif summary=$$(grep -E '^$(3)[^,]*: FAIL' $(VIEWS_FAULTS)/$(2).log | tail -n 1); then \
        echo "pass  $(2): $$summary"; \
    else \
        echo "MISS  $(2): $(firstword $(1)) failed for another reason ($(VIEWS_FAULTS)/$(2).log)"; status=1; \
    fi

check-views-faults:
	@mkdir -p $(VIEWS_FAULTS)
	cp $(VIEWS_HANDOFF)/horntail_slice/horntail_slice_layout.sdc $(VIEWS_FAULTS)/horntail_slice_sourced.sdc
	echo "source /opt/signoff/sdc.tcl" >> $(VIEWS_FAULTS)/horntail_slice_sourced.sdc
	@status=0; \
	$(call views_expect_failure,check-liberty VIEWS_CORNERS=slow VIEWS_VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_FAULTS),liberty,liberty views); \
	$(call views_expect_failure,check-handoff-sdc VIEWS_SDC_horntail_slice=$(VIEWS_FAULTS)/horntail_slice_sourced.sdc VIEWS_SDC_horntail= VIEWS_DIR=$(VIEWS_FAULTS),sdc,handoff sdc); \
	if [ $$status -eq 0 ]; then echo "view faults: PASS, each check failed on its bad input"; \
	else echo "view faults: FAIL, a check passed or failed for another reason"; exit 1; fi
