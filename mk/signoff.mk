# ==============================================================================
# signoff.mk
# Whole sign-off of both levels with the project checks
# ==============================================================================

FLOW_TARGETS += signoff

# One whole run at a time. The project checks that read only the layouts
# run beside the slice's run, on at most RUN_THREADS more threads.
SIGNOFF_JOBS_horntail_slice ?= 6
SIGNOFF_JOBS_horntail       ?= 8

# Without --record the record check compares each run with runs/signoff.csv.
# Set SIGNOFF_RECORD=1 only after a change that moves the main figures, and
# commit the file that the runs then write.
SIGNOFF_RECORD ?=

SIGNOFF_LOGS    = $(BUILD)/signoff/logs
SIGNOFF_SUMMARY = $(BUILD)/signoff/summary.txt

# Project checks by what they read, with the make target of each
LAYOUT_CHECKS = scan reset_x vt clock_tree floorplan
RUN_CHECKS    = flat_timing ir_hier bump_currents

check_target.scan          = check-scan
check_target.reset_x       = check-reset-x
check_target.vt            = check-vt
check_target.clock_tree    = check-clock-tree
check_target.floorplan     = check-floorplan
check_target.flat_timing   = check-flat-timing
check_target.ir_hier       = check-ir-hier
check_target.bump_currents = check-bump-currents

.PHONY: signoff signoff-release signoff-layout signoff-beside-slice signoff-layout-checks signoff-run-checks
.PHONY: signoff-checks signoff-summary $(addprefix signoff-part-,$(LEVELS)) $(addprefix signoff-run-,$(LEVELS))

# ------------------------------------------------------------------------------
# Parts
# ------------------------------------------------------------------------------

# A part runs one target serially, with its output in its log and its exit
# status beside it, and never fails itself, so that every part runs and the
# summary judges them all. A check goes on to its other level past a failed
# one (-k), which the layout must not, because the top would then be built
# on an older slice. A dry run (make -n) prints each part's commands.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

part = $(if $(dry_run),$(MAKE) --no-print-directory -j 1 $(2) || echo "$(1): exit status $$?",start=$$(date +%s); \
    $(MAKE) --no-print-directory -j 1 $(3) $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
    status=$$?; echo $$status > $(SIGNOFF_LOGS)/$(1).status; \
    echo "$(1): exit status $$status after $$(( $$(date +%s) - start )) s")

layout_built = $(if $(dry_run),true,[ "$$(cat $(SIGNOFF_LOGS)/layout.status 2>/dev/null)" = 0 ])

# The top is synthesized against the slice's Liberty, which must exist when
# its make starts, so the slice's views are written by a make of their own
signoff-layout:
	+$(MAKE) --no-print-directory abstract-slice
	+$(MAKE) --no-print-directory route -o abstract-slice

$(addprefix signoff-run-,$(LEVELS)): signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) $(if $(SIGNOFF_RECORD),--record)

$(addprefix signoff-part-,$(LEVELS)): signoff-part-%:
	+@$(call part,$*,signoff-run-$*)

signoff-layout-checks:
	+@$(foreach check,$(LAYOUT_CHECKS),$(call part,$(check),$(check_target.$(check)),-k);)

signoff-run-checks:
	+@$(foreach check,$(RUN_CHECKS),$(call part,$(check),$(check_target.$(check)),-k);)

signoff-beside-slice: signoff-part-horntail_slice signoff-layout-checks

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# The release: layouts, the slice's whole run beside the layout checks, the
# top's whole run, whose levels check reads the slice's report, then the
# checks that read both runs. A failed layout stops here, because the runs
# would judge an older one.
signoff-release:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	+@$(call part,layout,signoff-layout)
	+@if $(layout_built); then $(MAKE) --no-print-directory -j 2 signoff-beside-slice; fi
	+@if $(layout_built); then $(call part,horntail,signoff-run-horntail); fi
	+@if $(layout_built); then $(MAKE) --no-print-directory signoff-run-checks; fi
	+@$(MAKE) --no-print-directory signoff-summary

# All that the release ships: release 1.1, the top after the error
# interrupt ECO and the 1150 MHz grade, each with its own summary, which
# are joined in SIGNOFF_ALL with one verdict. All three must sign off.
SIGNOFF_ALL = $(BUILD)/signoff/summary_all.txt

signoff:
	+@$(MAKE) --no-print-directory signoff-release; release=$$?; \
	$(MAKE) --no-print-directory signoff-irq; eco=$$?; \
	$(MAKE) --no-print-directory signoff-1150; grade=$$?; \
	{ for part in release:$(SIGNOFF_SUMMARY):$$release irq:$(ECO_IRQ_SUMMARY):$$eco 1150:$(GRADE_SUMMARY):$$grade; do \
	      name=$${part%%:*}; rest=$${part#*:}; file=$${rest%:*}; status=$${rest##*:}; \
	      echo "== $$name, exit status $$status"; cat $$file 2>/dev/null || echo "no summary in $$file"; echo; \
	  done; \
	  if [ $$release -eq 0 ] && [ $$eco -eq 0 ] && [ $$grade -eq 0 ]; then \
	      echo "make signoff: PASS, the 1.05 GHz release, its interrupt ECO and the 1150 MHz grade signed off"; \
	  else echo "make signoff: FAIL, exit status $$release (release), $$eco (ECO), $$grade (1150 MHz grade)"; fi; \
	} > $(SIGNOFF_ALL); cat $(SIGNOFF_ALL); \
	[ $$release -eq 0 ] && [ $$eco -eq 0 ] && [ $$grade -eq 0 ]

# The project checks alone, on the layouts in the build and the last whole
# runs, whose verdicts are read from their reports
signoff-checks: SUMMARY_ARGS += --earlier-runs
signoff-checks:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	+@$(MAKE) --no-print-directory signoff-layout-checks signoff-run-checks
	+@$(MAKE) --no-print-directory signoff-summary SUMMARY_ARGS="$(SUMMARY_ARGS)"

# Only SIGNOFF PASS at both levels and a pass of every check signs off
SUMMARY_ARGS ?= $(foreach level,$(LEVELS),--level $(level)=$(BUILD)/signoff/$(level)) \
                --checks $(LAYOUT_CHECKS) $(RUN_CHECKS)

signoff-summary:
	python3 scripts/signoff_summary.py --logs $(SIGNOFF_LOGS) --out $(SIGNOFF_SUMMARY) $(SUMMARY_ARGS)
