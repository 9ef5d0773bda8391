# ==============================================================================
# tools.mk
# Tool commands for synthesis, layout, simulation and equivalence
# ==============================================================================

BUILD ?= build

# ------------------------------------------------------------------------------
# Executables
# ------------------------------------------------------------------------------

SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= /usr/local/bin/laypnr
OPENROAD_EXE ?= $(PNR_EXE)
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck

SYNTH_THREADS ?= 8
RUN_THREADS   ?= 4

# The tree builder spends skew on timing unless a bound is given
export CTS_SKEW_ARGS ?= -max_skew 30

# abc hangs under a long TMPDIR
export TMPDIR := /tmp

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

design_files = $(shell jq -r '.files[]' designs/$(1).json)

# The slice's Liberty stands in for its RTL ports at the top once the layout
# has written it
SLICE_LIB ?= $(wildcard $(BUILD)/horntail_slice/views/horntail_slice_slow.lib)

# A stamp that changes only when the content of its inputs or the tool changes
define content_stamp
	@mkdir -p $(@D)
	@{ $(SYNTH_EXE) --version 2>&1 | tail -n 1; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SLICE_SYNTH_INPUTS = tools/synth.tcl constraints/horntail_slice_func.sdc \
                     $(call design_files,horntail_slice)
TOP_SYNTH_INPUTS   = tools/synth.tcl constraints/horntail_func.sdc \
                     $(call design_files,horntail) $(SLICE_LIB)

$(BUILD)/horntail_slice/synth/inputs.sha: FORCE
	$(call content_stamp,$(SLICE_SYNTH_INPUTS))

$(BUILD)/horntail/synth/inputs.sha: FORCE
	$(call content_stamp,$(TOP_SYNTH_INPUTS))

$(BUILD)/horntail_slice/synth/synth.v: $(BUILD)/horntail_slice/synth/inputs.sha
	jq -r '.files[]' designs/horntail_slice.json > $(@D)/files.f
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) tools/synth.tcl horntail_slice $(@D) \
	    constraints/horntail_slice_func.sdc $(@D)/files.f > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
	@cat $(@D)/vt_share.rpt

$(BUILD)/horntail/synth/synth.v: $(BUILD)/horntail/synth/inputs.sha
	jq -r '.files[]' designs/horntail.json > $(@D)/files.f
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) tools/synth.tcl horntail $(@D) \
	    constraints/horntail_func.sdc $(@D)/files.f $(SLICE_LIB) > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
	@cat $(@D)/vt_share.rpt

# The error interrupt ECO's top, from its patched copy of the sources
ECO_IRQ_SYNTH_INPUTS = tools/synth.tcl $(BUILD)/eco_irq/src/constraints/horntail_func.sdc \
                       $(call design_files,horntail_irq) $(SLICE_LIB)

$(BUILD)/eco_irq/synth/inputs.sha: FORCE eco-irq-sources
	$(call content_stamp,$(ECO_IRQ_SYNTH_INPUTS))

$(BUILD)/eco_irq/synth/synth.v: $(BUILD)/eco_irq/synth/inputs.sha
	jq -r '.files[]' designs/horntail_irq.json > $(@D)/files.f
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) tools/synth.tcl horntail $(@D) \
	    $(BUILD)/eco_irq/src/constraints/horntail_func.sdc $(@D)/files.f $(SLICE_LIB) > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
	@cat $(@D)/vt_share.rpt

# The 1150 MHz grade, from its own design descriptions and constraints; its
# top reads the grade's slice views and the patched copy of the sources
GRADE_SLICE_LIB ?= $(wildcard $(BUILD)/horntail_slice/views_1150/horntail_slice_slow.lib)

GRADE_SLICE_SYNTH_INPUTS = tools/synth.tcl constraints/horntail_slice_1150_func.sdc \
                           $(call design_files,horntail_slice_1150)
GRADE_TOP_SYNTH_INPUTS   = tools/synth.tcl constraints/horntail_1150_func.sdc \
                           $(call design_files,horntail_1150) $(GRADE_SLICE_LIB)

$(BUILD)/horntail_slice/synth_1150/inputs.sha: FORCE
	$(call content_stamp,$(GRADE_SLICE_SYNTH_INPUTS))

$(BUILD)/horntail/synth_1150/inputs.sha: FORCE eco-irq-sources
	$(call content_stamp,$(GRADE_TOP_SYNTH_INPUTS))

$(BUILD)/horntail_slice/synth_1150/synth.v: $(BUILD)/horntail_slice/synth_1150/inputs.sha
	jq -r '.files[]' designs/horntail_slice_1150.json > $(@D)/files.f
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) tools/synth.tcl horntail_slice $(@D) \
	    constraints/horntail_slice_1150_func.sdc $(@D)/files.f > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
	@cat $(@D)/vt_share.rpt

$(BUILD)/horntail/synth_1150/synth.v: $(BUILD)/horntail/synth_1150/inputs.sha
	jq -r '.files[]' designs/horntail_1150.json > $(@D)/files.f
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) tools/synth.tcl horntail $(@D) \
	    constraints/horntail_1150_func.sdc $(@D)/files.f $(GRADE_SLICE_LIB) > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
	@cat $(@D)/vt_share.rpt

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# The bench's macro models where they exist, else the kit's, and the kit's
# models of the clock gate and of the reset bypass cells
SIM_MODELS = $(or $(wildcard tb/models/fakeram_*.sv), \
                  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
                  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v) \
             $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                 asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
                 asap7sc7p5t_INVBUF_RVT_TT_201020.v)
SIM_PERIOD_NS ?= 0.952
SIM_SEED      ?= 1

# One plusarg word a run, in place of the bench's list (+test=parity)
SIM_RUNS      ?=

# The design description whose RTL and bench are run, and their build folder
SIM_DESIGN    ?= designs/horntail.json
SIM_DIR       ?= $(BUILD)/sim

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@{ jq -r '.files[], .bench.files[]' $(SIM_DESIGN); printf '%s\n' $(SIM_MODELS); } > $(SIM_DIR)/files.f
	@if [ -n "$(SIM_RUNS)" ]; then printf '%s\n' $(SIM_RUNS); else jq -r '.bench.plusargs[]' $(SIM_DESIGN); fi \
	    > $(SIM_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	    $(SIM_EXE) sim -f $(SIM_DIR)/files.f --top $$(jq -r '.bench.top' $(SIM_DESIGN)) \
	        --seed $(SIM_SEED) --threads $(RUN_THREADS) $$args +period_ns=$(SIM_PERIOD_NS) \
	        > $(SIM_DIR)/$$name.log 2>&1; \
	    if [ $$? -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	        echo "PASS $$name"; \
	    else \
	        echo "FAIL $$name ($(SIM_DIR)/$$name.log)"; status=1; \
	    fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
             $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

EQUIV_NETLIST_horntail_slice ?= $(BUILD)/horntail_slice/synth/synth.v
EQUIV_NETLIST_horntail       ?= $(BUILD)/horntail/synth/synth.v
EQUIV_HINTS_horntail_slice   ?= $(BUILD)/horntail_slice/synth/stages
EQUIV_HINTS_horntail         ?= $(BUILD)/horntail/synth/stages
EQUIV_DESIGN_horntail_slice  ?= horntail_slice
EQUIV_DESIGN_horntail        ?= horntail
EQUIV_CLOCKS_horntail_slice  := core_clk
EQUIV_CLOCKS_horntail        := core_clk ahb_clk
EQUIV_BOXES_horntail         := --blackbox horntail_slice
EQUIV_WALL_S                 ?= 3600
EQUIV_DIR                    ?= equiv

# Set for a netlist with stitched chains, which is compared with shift held
# off. The chains drive the scan outputs that the RTL ties low, so these
# ports are taken off the reference and off the netlist's copy.
EQUIV_SCAN   ?=
SCAN_OUTPUTS := scan_out

EQUIV_WORK = $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/$*/$(EQUIV_DIR)

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

.PHONY: equiv-horntail_slice equiv-horntail
equiv-horntail_slice equiv-horntail: equiv-%:
	rm -rf $(EQUIV_WORK) && mkdir -p $(EQUIV_WORK)/in
	$(SYNTH_EXE) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_BOXES_$*) \
	    $(if $(EQUIV_SCAN),$(addprefix --remove-port ,$(SCAN_OUTPUTS))) \
	    -o $(EQUIV_WORK)/in/ref.v --findings $(EQUIV_WORK)/in/findings.txt $(call design_files,$(EQUIV_DESIGN_$*)) \
	    > $(EQUIV_WORK)/ref.log 2>&1 || { tail -n 20 $(EQUIV_WORK)/ref.log; exit 1; }
	cp $(EQUIV_NETLIST_$*) $(EQUIV_WORK)/in/net.v
	if [ -d $(EQUIV_HINTS_$*) ]; then cp -r $(EQUIV_HINTS_$*) $(EQUIV_WORK)/in/stages; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: $(call yaml_list,$(EQUIV_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS_$*))"; \
	  if [ "$(words $(EQUIV_CLOCKS_$*))" -gt 1 ]; then echo "control_rule: off"; fi; \
	  if [ -n "$(EQUIV_SCAN)" ]; then echo "constants: {scan_en: 0}"; fi; \
	  if [ -d $(EQUIV_WORK)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(RUN_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: equiv.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_WORK)/job.yaml
	cd $(EQUIV_WORK) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 \
	    || { status=$$?; tail -n 20 run.log; echo "$*: equivalence exit status $$status"; exit 1; }
	@grep 'Verdict' $(EQUIV_WORK)/equiv.log || true

# ------------------------------------------------------------------------------
# Layout netlists
# ------------------------------------------------------------------------------

# The netlist of the latest stage that the flow has written, placed or later
# (the ECO stage's where it exists), and its copy without the scan outputs
LAYOUT_STAGES ?= 6_final 5_route 4_cts 3_6_place_repair_timing

layout_odb = $(or $(LAYOUT_ODB_$(1)),$(firstword $(wildcard $(call flow_results,$(1))_eco/6_final.odb \
                 $(foreach stage,$(LAYOUT_STAGES),$(call flow_results,$(1))/$(stage).odb))))

.PHONY: netlists $(addprefix netlist-,$(LEVELS)) equiv-layout
netlists: $(addprefix netlist-,$(LEVELS))

$(addprefix netlist-,$(LEVELS)): netlist-%:
	@mkdir -p $(BUILD)/$*/netlist
	@if [ -z "$(call layout_odb,$*)" ]; then echo "$*: no placed database in $(call flow_results,$*)"; exit 1; fi
	ODB=$(call layout_odb,$*) NETLIST=$(BUILD)/$*/netlist/$*.v \
	    CHECK_NETLIST=$(BUILD)/$*/netlist/$*_equiv.v DROP_PORTS="$(SCAN_OUTPUTS)" \
	    $(PNR_EXE) -exit -no_init -threads 1 scripts/write_netlist.tcl > $(BUILD)/$*/netlist/write.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$*/netlist/write.log; exit 1; }
	@grep -E '^(read|wrote) ' $(BUILD)/$*/netlist/write.log

# Each level's layout netlist against its RTL, the top with the slice boxed
equiv-layout: netlists
	$(MAKE) --no-print-directory equiv EQUIV_SCAN=1 EQUIV_DIR=equiv_layout \
	    $(foreach level,$(LEVELS),EQUIV_NETLIST_$(level)=$(BUILD)/$(level)/netlist/$(level)_equiv.v)

.PHONY: FORCE
FORCE:
