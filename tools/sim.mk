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

# SRAM models, RTL and bench of the level, which the Makefile reads
ifndef LEVEL_RTL
$(error sim.mk takes the level's sources from the Makefile: run make sim, not make -f tools/sim.mk)
endif
POPPY_SRAM        = $(LEVEL_CORES) $(LEVEL_MACROS)
POPPY_RTL        ?= $(LEVEL_RTL)
POPPY_BENCH       = tb/cells/sg13g2_slgcp_1.v $(LEVEL_BENCH)
POPPY_FILES      := $(POPPY_DIR)/files.f

# The SRAM models need FUNCTIONAL, which leaves out their timing shell
POPPY_SIM         = timeout $(POPPY_TIMEOUT_S) $(POPPY) sim -f $(POPPY_FILES) --top hawkmoth_ec_tb \
                    --seed $(POPPY_SEED) --threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache \
                    -DFUNCTIONAL --timescale 1ns/1ps

.PHONY: sim sim-files $(addprefix sim-,$(POPPY_RUNS))

sim-files: $(POPPY_FILES)

# Every level writes its list to the same folder, and the sources are read
# only when a run needs them. The list is rewritten when it differs or when
# a source is newer.
$(POPPY_FILES): FORCE
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(POPPY_SRAM) $(POPPY_RTL) $(POPPY_BENCH) > $@.new
	@if ! cmp -s $@.new $@ || [ -n "$$(find $(POPPY_RTL) $(POPPY_BENCH) -newer $@)" ]; then mv $@.new $@; else rm $@.new; fi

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
