# ==============================================================================
# checks_tools.mk
# Simulator and timer calls of the project checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Four states, with the kit's timing checks off because its models carry no
# delays: file list, top, log
check_sim = $(SIM_EXE) sim -f $(1) --top $(2) -nospecify --threads $(RUN_THREADS) > $(3) 2>&1

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The router's databases are read by the router alone, and its timer links
# the flat netlists in seconds where sta takes minutes
CHECK_TIMER ?= $(PNR_EXE)
