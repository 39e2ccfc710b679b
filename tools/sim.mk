# ============================================================================
# sim.mk : testbench runs in poppy, four-state
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

POPPY            ?= poppy
POPPY_THREADS    ?= 2
POPPY_TIMEOUT_S  ?= 1800
POPPY_SEED       ?= 1
POPPY_DIR        ?= build/tb/poppy
POPPY_RUNS       ?= workload pairing fullscale lms_gaps reg_reset core_reset \
                    settings reload errors regs limits snapshot
POPPY_PERIOD_NS  := 8.695

POPPY_SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POPPY_SRAM       := $(POPPY_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(POPPY_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                    $(POPPY_SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v
POPPY_RTL        ?= $(sort $(wildcard rtl/*.sv))
POPPY_BENCH      := tb/cells/sg13g2_slgcp_1.v tb/ec_ref_model.sv tb/hawkmoth_ec_tb.sv
POPPY_FILES      := $(POPPY_DIR)/files.f

# The SRAM models need FUNCTIONAL, which leaves out their timing shell
POPPY_SIM         = timeout $(POPPY_TIMEOUT_S) $(POPPY) sim -f $(POPPY_FILES) --top hawkmoth_ec_tb \
                    --seed $(POPPY_SEED) --threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache \
                    -DFUNCTIONAL --timescale 1ns/1ps

.PHONY: sim sim-files $(addprefix sim-,$(POPPY_RUNS))

sim-files: $(POPPY_FILES)

$(POPPY_FILES): $(POPPY_RTL) $(POPPY_BENCH)
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(POPPY_SRAM) $(POPPY_RTL) $(POPPY_BENCH) > $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes on a clean exit with BENCH PASS as the bench's last line
$(addprefix sim-,$(POPPY_RUNS)): sim-%: $(POPPY_FILES)
	@$(POPPY_SIM) +test=$* +period_ns=$(POPPY_PERIOD_NS) > $(POPPY_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(POPPY_DIR)/$*.log | grep -v '^poppy' | tail -n 1)" = "BENCH PASS" ] \
	   && ! grep -q -e "BENCH FAIL" -e "ERROR" $(POPPY_DIR)/$*.log; then \
	    echo "sim $*: PASS (seed $(POPPY_SEED))"; \
	else \
	    echo "sim $*: FAIL (exit $$status), see $(POPPY_DIR)/$*.log"; \
	    grep -m 10 -e ERROR -e "BENCH FAIL" -e "error" $(POPPY_DIR)/$*.log; \
	    exit 1; \
	fi

sim: $(POPPY_FILES)
	@failed=0; \
	for run in $(POPPY_RUNS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-$$run || failed=$$((failed + 1)); \
	done; \
	echo "sim: $$(( $(words $(POPPY_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
