# ==============================================================================
# checks.mk
# Project checks beside the sign-off command
# ==============================================================================

CHECKS_DIR  := $(BUILD)/checks
FAULTS_DIR  := $(CHECKS_DIR)/faults
KIT_VERILOG  = $(FLOW_HOME)/platforms/asap7/verilog
KIT_NLDM     = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The run of the layout, unless CHECK_RUN is given
CHECK_RUN   ?= $(RUN)
CHECK_STAGE ?= 6_final

# The ECO stage of a level (RUN_eco) stands for its final layout where it
# exists, and TOP_FINAL_DIR names another final top (a functional ECO's).
# FINAL_SLICE_VIEWS names the views of the final slice where the top's flow
# read others.
TOP_FINAL_DIR ?=
FINAL_SLICE_VIEWS ?= $(SLICE_VIEWS)
check_results = $(BUILD)/$(1)/flow/results/asap7/$(1)/$(CHECK_RUN)
# stripped, because a path that starts with a space ends an assignment
# such as ODB=PATH in a recipe
check_final   = $(strip $(if $(and $(TOP_FINAL_DIR),$(filter horntail,$(1))),$(TOP_FINAL_DIR)/$(2), \
                  $(firstword $(wildcard $(call check_results,$(1))_eco/$(2)) $(call check_results,$(1))/$(2))))

.PHONY: checks check-scan check-scan-slice check-scan-top check-reset-x check-reset-x-rtl
.PHONY: check-reset-x-netlist check-vt check-clock-tree check-clock-tree-slice check-clock-tree-top
.PHONY: check-flat-timing check-ir-hier check-bump-currents check-faults

checks: check-scan check-reset-x check-vt check-clock-tree

# The simulator and timer calls live with the tools
.PHONY: check-tools
check-tools:
	@$(if $(value check_sim),true,echo "checks: FAIL, tools/checks_tools.mk is not included"; exit 1)

# ------------------------------------------------------------------------------
# Placed netlists and cell models
# ------------------------------------------------------------------------------

SLICE_CHECK_DEF = $(call check_final,horntail_slice,$(CHECK_STAGE).def)
TOP_CHECK_DEF   = $(call check_final,horntail,$(CHECK_STAGE).def)
CHECK_CELLS     = $(CHECKS_DIR)/cells.v

CHECK_SLICE_NETLIST ?= $(CHECKS_DIR)/horntail_slice/$(CHECK_RUN)_$(CHECK_STAGE).v
CHECK_TOP_NETLIST   ?= $(CHECKS_DIR)/horntail/$(CHECK_RUN)_$(CHECK_STAGE).v

$(CHECKS_DIR)/horntail_slice/%.v: $(SLICE_CHECK_DEF)
	@mkdir -p $(@D)
	LEFS="$(SLICE_LEFS)" DEF=$< NETLIST=$@ openroad -exit -no_init scripts/placed_netlist.tcl > $@.log 2>&1 \
	    || { tail -n 20 $@.log; exit 1; }

$(CHECKS_DIR)/horntail/%.v: $(TOP_CHECK_DEF)
	@mkdir -p $(@D)
	LEFS="$(TOP_LEFS)" DEF=$< NETLIST=$@ openroad -exit -no_init scripts/placed_netlist.tcl > $@.log 2>&1 \
	    || { tail -n 20 $@.log; exit 1; }

$(CHECK_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py $(KIT_VERILOG)/stdcell $@

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

# Each netlist gets its own folder, so a faulty copy never overwrites the
# real one's results
scan_work = $(basename $(1)).scan

check-scan: check-scan-slice check-scan-top

check-scan-slice: check-tools $(CHECK_SLICE_NETLIST) $(CHECK_CELLS)
	python3 scripts/scan_shift.py prepare --netlist $(CHECK_SLICE_NETLIST) \
	    --models $(CHECK_CELLS) $(KIT_VERILOG)/fakeram_256x128.v \
	    --work $(call scan_work,$(CHECK_SLICE_NETLIST)) > $(call scan_work,$(CHECK_SLICE_NETLIST)).log
	$(call check_sim,$(call scan_work,$(CHECK_SLICE_NETLIST))/files.f,scan_shift_tb,$(call scan_work,$(CHECK_SLICE_NETLIST))/sim.log) \
	    || { grep -v '^shift' $(call scan_work,$(CHECK_SLICE_NETLIST))/sim.log | tail -n 20; exit 1; }
	python3 scripts/scan_shift.py judge --work $(call scan_work,$(CHECK_SLICE_NETLIST)) \
	    --log $(call scan_work,$(CHECK_SLICE_NETLIST))/sim.log

# At the top, the slice's placed netlist stands for each instance
check-scan-top: check-tools $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_CELLS)
	python3 scripts/scan_shift.py prepare --netlist $(CHECK_TOP_NETLIST) --block-netlist $(CHECK_SLICE_NETLIST) \
	    --models $(CHECK_CELLS) $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram_256x64.v \
	    --work $(call scan_work,$(CHECK_TOP_NETLIST)) > $(call scan_work,$(CHECK_TOP_NETLIST)).log
	$(call check_sim,$(call scan_work,$(CHECK_TOP_NETLIST))/files.f,scan_shift_tb,$(call scan_work,$(CHECK_TOP_NETLIST))/sim.log) \
	    || { grep -v '^shift' $(call scan_work,$(CHECK_TOP_NETLIST))/sim.log | tail -n 20; exit 1; }
	python3 scripts/scan_shift.py judge --work $(call scan_work,$(CHECK_TOP_NETLIST)) \
	    --log $(call scan_work,$(CHECK_TOP_NETLIST))/sim.log

# ------------------------------------------------------------------------------
# Known control outputs after reset
# ------------------------------------------------------------------------------

RESET_X_DIR          = $(CHECKS_DIR)/reset_x
RESET_X_DESIGN      ?= designs/horntail.json
RESET_X_BENCH       ?= tests/reset_x_tb.sv
RESET_X_PACKAGE     ?= rtl/hts_pkg.sv
RESET_X_MODELS       = $(CHECK_CELLS) $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram_256x64.v
RESET_X_SLICE_NETLIST ?= $(call check_final,horntail_slice,6_final.v)
RESET_X_TOP_NETLIST   ?= $(call check_final,horntail,6_final.v)

# The bench's last line is its verdict, so a run that stops early never passes
define reset_x_run
	@mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(2) > $(RESET_X_DIR)/$(1).f
	$(call check_sim,$(RESET_X_DIR)/$(1).f,reset_x_tb,$(RESET_X_DIR)/$(1).log); status=$$?; \
	grep -E '^(pass|MISS) ' $(RESET_X_DIR)/$(1).log; \
	summary=$$(grep '^reset X: ' $(RESET_X_DIR)/$(1).log); \
	echo "$(1) $${summary:-reset X: FAIL, no verdict in $(RESET_X_DIR)/$(1).log}"; \
	[ $$status -eq 0 ] && echo "$$summary" | grep -q 'PASS'
endef

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl: check-tools $(CHECK_CELLS)
	$(call reset_x_run,rtl,$$(jq -r '.files[]' $(RESET_X_DESIGN)) $(RESET_X_MODELS) $(RESET_X_BENCH))

check-reset-x-netlist: check-tools $(CHECK_CELLS) | $(RESET_X_SLICE_NETLIST) $(RESET_X_TOP_NETLIST)
	$(call reset_x_run,netlist,$(RESET_X_PACKAGE) $(RESET_X_MODELS) $(RESET_X_SLICE_NETLIST) $(RESET_X_TOP_NETLIST) $(RESET_X_BENCH))

# ------------------------------------------------------------------------------
# SLVT share of both levels
# ------------------------------------------------------------------------------

VT_SLICE_DEF ?= $(SLICE_CHECK_DEF)
VT_TOP_DEF   ?= $(TOP_CHECK_DEF)

check-vt:
	python3 scripts/vt_share.py --slice-def $(VT_SLICE_DEF) --top-def $(VT_TOP_DEF) --limit-pct 28

# ------------------------------------------------------------------------------
# Clock tree insertion delay and skew
# ------------------------------------------------------------------------------

# The stage after the tree when it exists, else the placed one with
# propagated clocks over an unbuffered net
CLOCK_STAGE  ?= $(firstword $(foreach stage,6_final 5_route 4_cts $(CHECK_STAGE), \
                  $(if $(wildcard $(call check_results,horntail_slice)/$(stage).odb),$(stage))))
MAX_SKEW_PS  ?=
CLOCK_LIBS    = $(foreach vt,LVT RVT SLVT,$(wildcard $(KIT_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

clock_tree = ODB=$(2) DEF=$(3) LEFS="$(4)" SDC=$(5) LIBS="$(CLOCK_LIBS) $(6)" BLOCK_INSERTION="$(7)" \
    SPEF=$(if $(2),$(wildcard $(basename $(2)).spef)) \
    FLOW_HOME=$(FLOW_HOME) $(if $(MAX_SKEW_PS),MAX_SKEW_PS=$(MAX_SKEW_PS)) CLOCKS="$(CLOCKS)" \
    $(CHECK_TIMER) -exit -no_init -threads $(RUN_THREADS) scripts/clock_tree.tcl \
    > $(CHECKS_DIR)/$(1)/clock_tree.rpt 2>&1; status=$$?; \
    sed -n '/^clock tree cells/,$$p' $(CHECKS_DIR)/$(1)/clock_tree.rpt; \
    grep -q '^clock tree .*: PASS' $(CHECKS_DIR)/$(1)/clock_tree.rpt && [ $$status -eq 0 ]

CLOCK_SLICE_ODB ?= $(call check_final,horntail_slice,$(CLOCK_STAGE).odb)
CLOCK_TOP_ODB   ?= $(call check_final,horntail,$(CLOCK_STAGE).odb)
CLOCK_TOP_DEF   ?=

check-clock-tree: check-clock-tree-slice check-clock-tree-top

# The slice's tree is always judged whole, because its mean insertion delay
# stands for the slice's clock pin at the top
check-clock-tree-slice: override CLOCKS :=
check-clock-tree-slice: check-tools
	@mkdir -p $(CHECKS_DIR)/horntail_slice
	$(call clock_tree,horntail_slice,$(CLOCK_SLICE_ODB),,,$(call check_results,horntail_slice)/3_place.sdc,$(KIT_NLDM)/fakeram_256x128.lib)

# A DEF in CLOCK_TOP_DEF is read in place of the database
# The slice's clock pin counts with the slice's own mean insertion delay,
# from the slice's run of the same script
SLICE_INSERTION_PS = $$(awk '$$1 == "core_clk" && $$2 ~ /^[0-9]+$$/ && $$4 ~ /^[0-9.]+$$/ { print $$4 }' $(CHECKS_DIR)/horntail_slice/clock_tree.rpt)

# Insertion and skew are also given for each slice's clock pin, the port
# registers of the south strip, the back-invalidation channels and the rest
# of the spine
check-clock-tree-top: export SINK_GROUPS = core_clk ports g_port* channels g_channel* spine *
check-clock-tree-top: check-tools check-clock-tree-slice
	@mkdir -p $(CHECKS_DIR)/horntail
	$(call clock_tree,horntail,$(if $(CLOCK_TOP_DEF),,$(CLOCK_TOP_ODB)),$(CLOCK_TOP_DEF),$(TOP_LEFS),$(call check_results,horntail)/3_place.sdc,$(KIT_NLDM)/fakeram_256x64.lib $(FINAL_SLICE_VIEWS)/horntail_slice_slow.lib,horntail_slice $(SLICE_INSERTION_PS))

# ------------------------------------------------------------------------------
# Flat timing across the hierarchy
# ------------------------------------------------------------------------------

SIGNOFF_TOP_RUN   ?= $(BUILD)/signoff/horntail
SIGNOFF_SLICE_RUN ?= $(BUILD)/signoff/horntail_slice
FLAT_MODES        ?= func scan_shift mbist
FLAT_SDC_DIR      ?= constraints
FLAT_SDC_PREFIX   ?= horntail_
FLAT_CORNERS      ?= SS TT FF

check-flat-timing: check-tools
	@mkdir -p $(CHECKS_DIR)/flat
	@runs=0; failed=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        runs=$$((runs + 1)); \
	        MODE=$$mode CORNER=$$corner SDC=$(FLAT_SDC_DIR)/$(FLAT_SDC_PREFIX)$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
	        TOP_RUN=$(SIGNOFF_TOP_RUN) SLICE_RUN=$(SIGNOFF_SLICE_RUN) \
	            $(CHECK_TIMER) -exit -no_init -threads $(RUN_THREADS) scripts/flat_timing.tcl \
	            > $(CHECKS_DIR)/flat/$$mode.$$corner.rpt 2>&1; status=$$?; \
	        grep '^flat timing ' $(CHECKS_DIR)/flat/$$mode.$$corner.rpt \
	            || echo "flat timing $$mode $$corner: FAIL, no verdict in $(CHECKS_DIR)/flat/$$mode.$$corner.rpt"; \
	        grep -q '^flat timing .*: PASS' $(CHECKS_DIR)/flat/$$mode.$$corner.rpt && [ $$status -eq 0 ] \
	            || failed=$$((failed + 1)); \
	    done; \
	done; \
	worst=$$(for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	        sed -nE 's/^flat timing ([a-z_]+) ([A-Z]+): [A-Z]+, setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps.*/\1 \2 \3 \4/p' \
	            $(CHECKS_DIR)/flat/$$mode.$$corner.rpt; \
	    done; done | awk 'NR == 1 || $$3 < setup { setup = $$3; setup_at = $$1 " " $$2 } \
	                      NR == 1 || $$4 < hold { hold = $$4; hold_at = $$1 " " $$2 } \
	                      END { if (NR) printf ", worst setup %.1f ps (%s), hold %.1f ps (%s)", setup, setup_at, hold, hold_at }'); \
	if [ $$failed -eq 0 ]; then echo "flat timing: PASS, $$runs mode and corner runs$$worst"; \
	else echo "flat timing: FAIL, $$failed of $$runs mode and corner runs$$worst"; exit 1; fi

# ------------------------------------------------------------------------------
# Static drop of both levels added
# ------------------------------------------------------------------------------

# The sign-off's virus drop maps of each level and rail, with the level's
# share of the supply (0.5% and 1.9% of 0.7 V) as the top of the scale and
# the three worst hot spots framed and named. Each level's outline (slice
# 193.104 x 151.2 um, die 456.192 x 352.08 um) is the extent of its map;
# maps drawn before this change took 200.016 and 470.016 um widths and are
# drawn slightly wide, with the hot spots' coordinates from the data.
.PHONY: ir-maps
IR_MAP_horntail_slice = 193.104 151.2 3.5
IR_MAP_horntail       = 456.192 352.08 13.3

ir-maps:
	@mkdir -p $(CHECKS_DIR)
	@{ for level in horntail_slice horntail; do \
	    case $$level in horntail_slice) run=$(SIGNOFF_SLICE_RUN); set -- $(IR_MAP_horntail_slice);; \
	                    *) run=$(SIGNOFF_TOP_RUN); set -- $(IR_MAP_horntail);; esac; \
	    for net in VDD VSS; do \
	        echo "$$level $$net"; \
	        python3 scripts/ir_map.py $$run/ir/$$net.voltage.csv $(BUILD)/$$level/pictures/virus_ir_$$net.png \
	            --die $$1 $$2 --limit-mv $$3 --net $$net --hot-spots 3 --depth 4 || exit 1; \
	    done; \
	done; } > $(CHECKS_DIR)/ir_maps.txt; status=$$?; cat $(CHECKS_DIR)/ir_maps.txt; exit $$status

check-ir-hier:
	python3 scripts/ir_hier.py --top-run $(SIGNOFF_TOP_RUN) --slice-run $(SIGNOFF_SLICE_RUN) \
	    --supply 0.7 --total-pct 2.4 --clock-pct 1.6

# ------------------------------------------------------------------------------
# Current through each bump
# ------------------------------------------------------------------------------

# The configuration must be the one the top's run used
BUMP_CONFIG ?= signoff/horntail.toml

check-bump-currents:
	python3 scripts/bump_currents.py --run $(SIGNOFF_TOP_RUN) --config $(BUMP_CONFIG) \
	    --supply 0.7 --tolerance-pct 0.5

# ------------------------------------------------------------------------------
# Every check on a bad input
# ------------------------------------------------------------------------------

# Each bad input is made from the current run and must fail its own check,
# whose summary line names the check: target, fault, summary
expect_failure = if $(MAKE) --no-print-directory $(1) > $(FAULTS_DIR)/$(2).log 2>&1; then \
        echo "MISS  $(2): $(firstword $(1)) passed on its bad input"; status=1; \
    elif summary=$$(grep -E '^([a-z]+ )?$(3)[^,]*: FAIL' $(FAULTS_DIR)/$(2).log | tail -n 1); [ -n "$$summary" ]; then \
        echo "pass  $(2): $$summary"; \
    else \
        echo "MISS  $(2): $(firstword $(1)) failed for another reason ($(FAULTS_DIR)/$(2).log)"; status=1; \
    fi

# A level whose whole run ends in SIGNOFF OPEN, which is not signed off
OPEN_LEVEL = SIGNOFF_LOGS=$(FAULTS_DIR)/open SIGNOFF_SUMMARY=$(FAULTS_DIR)/open/summary.txt \
             SUMMARY_ARGS="--level horntail_slice=$(FAULTS_DIR)/open/horntail_slice"

# The top's configuration with its VDD feed points 1.5625 um east, in the
# gaps between the M9 straps, which the top's run was never given
$(FAULTS_DIR)/bump_sources.toml: signoff/horntail.toml
	@mkdir -p $(@D)
	sed -e 's/6\.5625,/8.125,/g' -e 's/0\.3125,/1.875,/g' $< > $@

check-faults: check-tools $(CHECK_SLICE_NETLIST) $(FAULTS_DIR)/bump_sources.toml
	@mkdir -p $(FAULTS_DIR)
	python3 tests/faults/cut_scan_enable.py $(CHECK_SLICE_NETLIST) $(FAULTS_DIR)/scan_enable.v
	python3 tests/faults/open_register_input.py $(RESET_X_TOP_NETLIST) 'u_mbist.mbist_done' $(FAULTS_DIR)/reset_x.v
	python3 tests/faults/swap_to_slvt.py $(SLICE_CHECK_DEF) $(FAULTS_DIR)/slvt.def 40
	python3 tests/faults/float_clock_pin.py $(TOP_CHECK_DEF) $(FAULTS_DIR)/clock_pin.def ahb_clk
	python3 tests/faults/ir_runs.py $(FAULTS_DIR)/ir --top-at-slice-pct 2.1
	@mkdir -p $(FAULTS_DIR)/open/horntail_slice
	jq '.verdict = "OPEN"' $(SIGNOFF_SLICE_RUN)/report.json > $(FAULTS_DIR)/open/horntail_slice/report.json
	echo "SIGNOFF OPEN horntail_slice: every failed check is pending" > $(FAULTS_DIR)/open/horntail_slice.log
	echo 0 > $(FAULTS_DIR)/open/horntail_slice.status
	@status=0; \
	$(call expect_failure,check-scan-slice CHECK_SLICE_NETLIST=$(FAULTS_DIR)/scan_enable.v,scan,scan shift); \
	$(call expect_failure,check-reset-x-netlist RESET_X_TOP_NETLIST=$(FAULTS_DIR)/reset_x.v RESET_X_DIR=$(FAULTS_DIR)/reset_x,reset_x,reset X); \
	$(call expect_failure,check-vt VT_SLICE_DEF=$(FAULTS_DIR)/slvt.def,slvt,SLVT share); \
	$(call expect_failure,check-clock-tree-top CLOCK_TOP_DEF=$(FAULTS_DIR)/clock_pin.def CLOCKS=ahb_clk,clock_tree,clock tree); \
	$(call expect_failure,check-flat-timing SIGNOFF_TOP_RUN=$(FAULTS_DIR)/none FLAT_MODES=func FLAT_CORNERS=SS,flat_timing,flat timing); \
	$(call expect_failure,check-ir-hier SIGNOFF_TOP_RUN=$(FAULTS_DIR)/ir/horntail SIGNOFF_SLICE_RUN=$(FAULTS_DIR)/ir/horntail_slice,ir_hier,hierarchical IR); \
	$(call expect_failure,check-bump-currents BUMP_CONFIG=$(FAULTS_DIR)/bump_sources.toml,bump_currents,bump currents); \
	$(call expect_failure,signoff-summary $(OPEN_LEVEL),open_level,signoff); \
	if [ $$status -eq 0 ]; then echo "faults: PASS, every check failed on its bad input"; \
	else echo "faults: FAIL, a check passed or failed for another reason"; exit 1; fi
