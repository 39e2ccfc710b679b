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

# ----------------------------------------------------------------------------
# One mutated unit alone
# ----------------------------------------------------------------------------

# Arguments of tools/mutant_unit_proof.sh: number, unit, design and patch.
# Mutant 105 of the revision-2 draw is mutant 106's change on the patched
# copy; ec_profile is the same in both copies, so mutant 6 runs once.
MUTANT_UNITS     := 6 106 105
mutant_unit_6     = 6   ec_profile design.json
mutant_unit_106   = 106 ec_csr     design.json
mutant_unit_105   = 105 ec_csr     $(ECO_DESIGN) tests/cases/mutant_106.patch

.PHONY: $(addprefix mutant-unit-proof-,$(MUTANT_UNITS))

mutant-unit-proof-105: eco-src

# As above, exit 0 of both directions is a proof and exit 2 proves nothing.
# The verdict lines are kept in $(MUTANT_DIR)/unit-<number>.log.
$(addprefix mutant-unit-proof-,$(MUTANT_UNITS)): mutant-unit-proof-%:
	@mkdir -p $(MUTANT_DIR)
	@status=0; \
	MUTANT_DIR=$(MUTANT_DIR) MUTANT_THREADS=$(MUTANT_THREADS) MUTANT_BUDGET_S=$(MUTANT_BUDGET_S) \
	    tools/mutant_unit_proof.sh $(mutant_unit_$*) > $(MUTANT_DIR)/unit-$*.log 2>&1 || status=$$?; \
	grep -E '^mutant|^Hunk|Verdict|Found difference' $(MUTANT_DIR)/unit-$*.log || tail -20 $(MUTANT_DIR)/unit-$*.log; \
	exit $$status
