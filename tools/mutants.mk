# ============================================================================
# mutants.mk : equivalence proofs of surviving RTL mutants
# ============================================================================

MUTANT_DIR       := $(BUILD)/mutants
MUTANT_THREADS   := 4
MUTANT_BUDGET_S  := 1800
MUTANT_PATCHES   := $(wildcard tests/cases/mutant_*.patch)
MUTANT_NUMBERS   := $(sort $(patsubst tests/cases/mutant_%.patch,%,$(MUTANT_PATCHES)))

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_NUMBERS))

# ----------------------------------------------------------------------------
# One mutant
# ----------------------------------------------------------------------------

# Exit 0 of both directions is a proof; exit 2 is no answer and proves
# nothing. The verdict lines are kept in $(MUTANT_DIR)/<number>.log.
$(addprefix mutant-proof-,$(MUTANT_NUMBERS)): mutant-proof-%: tests/cases/mutant_%.patch
	@mkdir -p $(MUTANT_DIR)
	@status=0; \
	MUTANT_DIR=$(MUTANT_DIR) MUTANT_THREADS=$(MUTANT_THREADS) MUTANT_BUDGET_S=$(MUTANT_BUDGET_S) \
	    tools/mutant_proof.sh $* > $(MUTANT_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E '^mutant|Verdict|Found difference' $(MUTANT_DIR)/$*.log || tail -20 $(MUTANT_DIR)/$*.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Every mutant, one at a time
# ----------------------------------------------------------------------------

# Fails unless every mutant is proved equal, so a survivor never passes
mutant-proofs:
	@failed=0; \
	for number in $(MUTANT_NUMBERS); do \
	    $(MAKE) --no-print-directory mutant-proof-$$number || failed=$$((failed + 1)); \
	done; \
	grep -h '^mutant [0-9]*: ' $(addprefix $(MUTANT_DIR)/,$(addsuffix .log,$(MUTANT_NUMBERS))); \
	if [ $$failed -gt 0 ]; then echo "mutant proofs: $$failed of $(words $(MUTANT_NUMBERS)) not proved equal"; exit 1; fi
