# ============================================================================
# xcheck.mk : four-state reset check in poppy
# ============================================================================

SIM            := poppy
SIM_THREADS    := 2
SIM_TIMEOUT    := 1800

KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_CELLS   := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# SRAM models and RTL of the level
SRAM_MODELS     = $(LEVEL_CORES) $(LEVEL_MACROS)
RTL_FILES      ?= $(LEVEL_RTL)

XCHECK_TB      := tests/xcheck/xcheck_tb.sv
XCHECK_DIR     := $(BUILD)/xcheck
XCHECK_SEED    ?= 1
XCHECK_ARGS    ?=
XCHECK_PATCH   := tests/cases/xcheck_reg_ack_reset.patch
XCHECK_BUG_DIR := $(XCHECK_DIR)/bug

# The SRAM models need FUNCTIONAL, which leaves out their timing shell.
# Cells run without specify blocks, and every register starts at x.
XCHECK_RUN      = timeout $(SIM_TIMEOUT) $(SIM) sim --top xcheck_tb --seed $(XCHECK_SEED) \
                  --threads $(SIM_THREADS) -nospecify -DFUNCTIONAL --timescale 1ns/1ps \
                  $(XCHECK_CELLS) $(SRAM_MODELS)

# Pass only on the bench's own verdict and a clean exit
define xcheck_verdict
	@status=$$(cat $(1).status); \
	tail -n 15 $(1); \
	if [ "$$status" = 0 ] && grep -q '^xcheck: PASS' $(1); then \
	    echo "xcheck: passed, log in $(1)"; \
	else \
	    echo "xcheck: failed (exit $$status), log in $(1)"; exit 1; \
	fi
endef

.PHONY: xcheck-rtl xcheck-netlist xcheck-bug

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

xcheck-rtl:
	@mkdir -p $(XCHECK_DIR)/rtl
	@$(XCHECK_RUN) $(RTL_FILES) $(XCHECK_TB) $(XCHECK_ARGS) \
	    > $(XCHECK_DIR)/rtl/sim.log 2>&1; echo $$? > $(XCHECK_DIR)/rtl/sim.log.status
	$(call xcheck_verdict,$(XCHECK_DIR)/rtl/sim.log)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# One log a netlist, named after its stage folder and file
NETLIST_NAME    = $(notdir $(patsubst %/,%,$(dir $(abspath $(NETLIST)))))_$(basename $(notdir $(NETLIST)))
NETLIST_LOG     = $(XCHECK_DIR)/netlist/$(NETLIST_NAME).log

xcheck-netlist:
	@test -n "$(NETLIST)" || { echo "xcheck: NETLIST=path is required"; exit 1; }
	@test -f "$(NETLIST)" || { echo "xcheck: no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)/netlist
	@$(XCHECK_RUN) $(NETLIST) $(XCHECK_TB) $(XCHECK_ARGS) \
	    > $(NETLIST_LOG) 2>&1; echo $$? > $(NETLIST_LOG).status
	$(call xcheck_verdict,$(NETLIST_LOG))

# ----------------------------------------------------------------------------
# Broken reset
# ----------------------------------------------------------------------------

# The patched copy must fail on reg_ack itself, not on a build error
xcheck-bug:
	@rm -rf $(XCHECK_BUG_DIR) && mkdir -p $(XCHECK_BUG_DIR)/rtl
	@cp $(RTL_FILES) $(XCHECK_BUG_DIR)/rtl/
	@patch -s -p1 -d $(XCHECK_BUG_DIR) < $(XCHECK_PATCH)
	@$(XCHECK_RUN) $(addprefix $(XCHECK_BUG_DIR)/rtl/,$(notdir $(RTL_FILES))) $(XCHECK_TB) $(XCHECK_ARGS) \
	    > $(XCHECK_BUG_DIR)/sim.log 2>&1; echo $$? > $(XCHECK_BUG_DIR)/sim.log.status
	@status=$$(cat $(XCHECK_BUG_DIR)/sim.log.status); \
	grep '^xcheck: ' $(XCHECK_BUG_DIR)/sim.log | head -n 5; \
	if [ "$$status" = 1 ] && grep -q '^xcheck: ERROR.*reg_ack is [xz]' $(XCHECK_BUG_DIR)/sim.log \
	        && grep -q 'xcheck: FAIL' $(XCHECK_BUG_DIR)/sim.log; then \
	    echo "xcheck-bug: the unreset reg_ack was caught, as expected"; \
	else \
	    echo "xcheck-bug: the broken reset was not caught (exit $$status), log in $(XCHECK_BUG_DIR)/sim.log"; exit 1; \
	fi
