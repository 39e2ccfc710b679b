# ============================================================================
# power_proof.mk : eqcheck of the power patch, unit by unit
# ============================================================================

POWER_PROOF_DIR       := $(BUILD)/power_proof
POWER_PROOF_THREADS   := 4
POWER_PROOF_BUDGET_S  := 1800
POWER_PROOF_BAD       := tests/cases/power_update_late.patch

POWER_UNITS           := ec_lms ec_lms_tap_writes ec_canceller

# The chip ties the canceller's test_enable to scan_en, which the chip's job
# holds at 0. Left free, it would open the clock gate of every tap.
power_constants_ec_lms            :=
power_constants_ec_lms_tap_writes :=
power_constants_ec_canceller      := test_enable: 0

# The LMS with its write bus compared only where a tap loads it
power_files_ec_lms_tap_writes     := tests/proof/ec_lms_tap_writes.sv

.PHONY: power-patch-proof power-patch-proof-bad $(addprefix power-patch-proof-,$(POWER_UNITS))

# ----------------------------------------------------------------------------
# One unit, revision 2 against revision 2 with the power patch
# ----------------------------------------------------------------------------

# Arguments: name, unit, patch on top of the patched copy (or none)
power_proof_run = UNIT_PROOF_DIR=$(POWER_PROOF_DIR) UNIT_PROOF_THREADS=$(POWER_PROOF_THREADS) \
	    UNIT_PROOF_BUDGET_S=$(POWER_PROOF_BUDGET_S) UNIT_CONSTANTS='$(power_constants_$(2))' \
	    UNIT_EXTRA_FILES='$(power_files_$(2))' \
	    tools/unit_proof.sh $(1) $(2) $(ECO_DESIGN) $(LP_DESIGN) $(3)

# Exit 0 of both directions is a proof, and exit 2 is no answer, which
# proves nothing. The verdict lines are kept in $(POWER_PROOF_DIR)/<unit>.log.
$(addprefix power-patch-proof-,$(POWER_UNITS)): power-patch-proof-%: eco-src lp-src
	@mkdir -p $(POWER_PROOF_DIR)
	@status=0; \
	$(call power_proof_run,power-patch,$*) > $(POWER_PROOF_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E '^power-patch|Verdict|Found difference' $(POWER_PROOF_DIR)/$*.log || tail -20 $(POWER_PROOF_DIR)/$*.log; \
	exit $$status

# ec_lms itself differs at write_data in cycles without a tap write, which
# no tap loads, so the claim is proved at the canceller and at the LMS with
# its bus compared where a tap loads it
power-patch-proof: power-patch-proof-ec_canceller power-patch-proof-ec_lms_tap_writes

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The proof of the LMS's tap writes on a copy whose write bus loads one cycle
# late must end NOT EQUAL. The canceller's proof gives no answer on that
# copy within its budget, since the first wrong tap write lies some 250
# cycles after reset (power_proof.txt).
power-patch-proof-bad: CASE_DIR := $(POWER_PROOF_DIR)/cases
power-patch-proof-bad: eco-src lp-src
	$(call expect_failure,power_update_late,$(call power_proof_run,power-update-late,ec_lms_tap_writes,$(POWER_PROOF_BAD)),\
	    power-update-late$(comma) unit ec_lms_tap_writes: NOT EQUAL|Found difference for PO)
