# ==============================================================================
# grade_flow.mk
# Layout of the 1150 MHz grade
# ==============================================================================

# The grade runs the release's flow targets as the variant g1150, with its
# own netlists, constraints and slice views; the top after its ECO stage is
# g1150_eco. The 1.05 GHz grade's results are not touched.
GRADE_RUN         = g1150
GRADE_SLICE_VIEWS = $(BUILD)/horntail_slice/views_1150

GRADE_1150_ARGS = RUN=$(GRADE_RUN) \
    SLICE_SDC=constraints/horntail_slice_1150_func.sdc TOP_SDC=constraints/horntail_1150_func.sdc \
    SLICE_NETLIST=$(BUILD)/horntail_slice/synth_1150/synth.v TOP_NETLIST=$(BUILD)/horntail/synth_1150/synth.v \
    SLICE_VIEWS=$(GRADE_SLICE_VIEWS)

.PHONY: synth-1150 place-1150 layout-1150 timing-1150

synth-1150:
	+$(MAKE) --no-print-directory $(BUILD)/horntail_slice/synth_1150/synth.v

# The slice's views are written by a make of their own, because the top's
# synthesis reads them when its make starts
place-1150:
	+$(MAKE) --no-print-directory abstract-slice $(GRADE_1150_ARGS)
	+$(MAKE) --no-print-directory place-top -o abstract-slice $(GRADE_1150_ARGS)

layout-1150:
	+$(MAKE) --no-print-directory abstract-slice $(GRADE_1150_ARGS)
	+$(MAKE) --no-print-directory route -o abstract-slice $(GRADE_1150_ARGS)

# Placed and routed timing of the grade's levels
timing-1150:
	+$(MAKE) --no-print-directory timing-slice timing-top $(GRADE_1150_ARGS)
