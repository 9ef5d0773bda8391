# ==============================================================================
# proofs.mk
# Formal proofs and the MBIST duration check
# ==============================================================================

PROOF_DIR    := $(BUILD)/proofs

# The .sby files name the bad inputs by path, so this folder does not follow
# BUILD
PROOF_FAULTS := build/proofs/faults

.PHONY: proofs proof-victim proof-deferred check-mbist-duration proof-faults

proofs: proof-victim proof-deferred

# One task of a proof: file, task. Only a PASS from the prover passes, so a
# counterexample, an undecided induction, a time-out or a crash fails.
proof_task = sby -f -d $(PROOF_DIR)/$(1)_$(2) formal/$(1).sby $(2) > $(PROOF_DIR)/$(1)_$(2).log 2>&1; \
    verdict=$$(cut -d ' ' -f 1 $(PROOF_DIR)/$(1)_$(2)/status 2>/dev/null); \
    echo "$(1) $(2): $${verdict:-ERROR}"; \
    [ "$$verdict" = PASS ]

# ------------------------------------------------------------------------------
# Victim rule
# ------------------------------------------------------------------------------

VICTIM_TASKS := selector mutant_5 allocation

proof-victim:
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	for task in $(VICTIM_TASKS); do $(call proof_task,victim_rule,$$task) || status=1; done; \
	if [ $$status -eq 0 ]; then echo "victim rule: PASS, $(words $(VICTIM_TASKS)) tasks proved for all inputs"; \
	else echo "victim rule: FAIL, see $(PROOF_DIR)/victim_rule_*.log"; exit 1; fi

# ------------------------------------------------------------------------------
# Deferred entry 6
# ------------------------------------------------------------------------------

# Induction over one bank with free way data, in which entry 6 holds the same
# group as the sign-off's mutant 107 whenever it is filled. The cover shows
# that the entry is filled at all.
proof-deferred:
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	for task in proof cover; do $(call proof_task,deferred_group,$$task) || status=1; done; \
	if [ $$status -eq 0 ]; then echo "deferred group: PASS, entry 6 matches mutant 107 whenever filled"; \
	else echo "deferred group: FAIL, see $(PROOF_DIR)/deferred_group_*.log"; exit 1; fi

# ------------------------------------------------------------------------------
# MBIST duration
# ------------------------------------------------------------------------------

MBIST_DIR        = $(BUILD)/checks/mbist
MBIST_CONTROLLER ?= rtl/hts_mbist_controller.sv
MBIST_CYCLES     := 1554

# The bench's MBIST run on the given controller, which must pass and whose
# quiet entry must take exactly the specified cycles
check-mbist-duration: check-tools
	@mkdir -p $(MBIST_DIR)
	@{ jq -r '.files[]' designs/horntail.json | sed 's#^rtl/hts_mbist_controller.sv$$#$(MBIST_CONTROLLER)#'; \
	   jq -r '.bench.files[]' designs/horntail.json; printf '%s\n' $(SIM_MODELS); \
	   echo +test=mbist; echo +period_ns=0.952; } > $(MBIST_DIR)/files.f
	@$(call check_sim,$(MBIST_DIR)/files.f,$$(jq -r '.bench.top' designs/horntail.json),$(MBIST_DIR)/sim.log); \
	status=$$?; \
	grep -E '^mbist: done|mbist_done' $(MBIST_DIR)/sim.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(MBIST_DIR)/sim.log)" = "BENCH PASS" ] \
	   && grep -q '^mbist: done $(MBIST_CYCLES) cycles' $(MBIST_DIR)/sim.log; then \
	    echo "MBIST duration: PASS, mbist_done $(MBIST_CYCLES) cycles after a quiet entry"; \
	else \
	    echo "MBIST duration: FAIL, see $(MBIST_DIR)/sim.log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Every proof and check on a bad input
# ------------------------------------------------------------------------------

# A bad input must fail for its own reason: a counterexample from the prover,
# or the duration message from the bench
proof_fails = if $(call proof_task,$(1),$(2)); then \
        echo "MISS  $(1) $(2): proved on its bad input"; status=1; \
    elif grep -q 'Assert failed' $(PROOF_DIR)/$(1)_$(2)/logfile.txt 2>/dev/null; then \
        echo "pass  $(1) $(2): $$(grep -m 1 -o 'Assert failed.*' $(PROOF_DIR)/$(1)_$(2)/logfile.txt)"; \
    else \
        echo "MISS  $(1) $(2): no counterexample ($(PROOF_DIR)/$(1)_$(2).log)"; status=1; \
    fi

proof-faults: check-tools
	@mkdir -p $(PROOF_DIR) $(PROOF_FAULTS)
	python3 tests/faults/drop_sort_exchange.py rtl/hts_victim_select.sv 3,4 $(PROOF_FAULTS)/hts_victim_select.sv
	python3 tests/faults/issue_past_deferred.py rtl/hts_bank.sv $(PROOF_FAULTS)/hts_bank.sv
	python3 tests/faults/short_mbist_flush.py rtl/hts_mbist_controller.sv 4 $(PROOF_FAULTS)/hts_mbist_controller.sv
	@status=0; \
	$(call proof_fails,victim_rule,fault); \
	$(call proof_fails,deferred_group,fault); \
	if $(MAKE) --no-print-directory check-mbist-duration MBIST_CONTROLLER=$(PROOF_FAULTS)/hts_mbist_controller.sv \
	       MBIST_DIR=$(PROOF_DIR)/mbist > $(PROOF_DIR)/mbist.log 2>&1; then \
	    echo "MISS  mbist: the duration check passed on a 4-cycle flush"; status=1; \
	elif summary=$$(grep -m 1 'mbist_done rose' $(PROOF_DIR)/mbist/sim.log); then \
	    echo "pass  mbist: $$summary"; \
	else \
	    echo "MISS  mbist: the check failed for another reason ($(PROOF_DIR)/mbist.log)"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "proof faults: PASS, every proof and check failed on its bad input"; \
	else echo "proof faults: FAIL, a proof or check passed or failed for another reason"; exit 1; fi
