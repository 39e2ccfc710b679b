# ============================================================================
# scan.mk : scan chain trace and shift simulation in poppy
# ============================================================================

SIM            := poppy
SIM_THREADS    := 2
SIM_TIMEOUT    := 1800
PYTHON         ?= python3
YOSYS          ?= yosys

KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY   := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_CELLS      := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS     = $(LEVEL_CORES) $(LEVEL_MACROS)

SCAN_ROOT      := $(BUILD)/scan_sim
SCAN_TB        := tests/scan/scan_tb.sv
GATE_MODEL     := tests/scan/cells/sg13g2_slgcp_1.v
CUT_SCRIPT     := tests/cases/scan_cut_chain.py
CUT_CHAIN      ?= 3

# Chains 0 to 6 shift on clk and chain 7 on reg_clk
CHAIN_CLOCKS   := clk,clk,clk,clk,clk,clk,clk,reg_clk
TRACE           = $(PYTHON) scripts/scan_chains.py --liberty $(CELL_LIBERTY) \
                  --clocks $(CHAIN_CLOCKS) --forbid-last '*stage1*' --spares 'spare_*'

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Registers read from the Liberty file update as nonblocking processes, so a
# clock tree in zero delay cannot race the shift data. SCAN_CELLS=kit takes
# the kit's own models instead, as a cross-check.
SCAN_CELLS     ?= liberty
LIBERTY_CELLS  := $(SCAN_ROOT)/cells/sg13g2_stdcell_liberty.v

ifeq ($(SCAN_CELLS),kit)
SCAN_MODELS     = $(KIT_CELLS)
else
SCAN_MODELS     = $(LIBERTY_CELLS) $(GATE_MODEL)
endif

$(LIBERTY_CELLS): $(CELL_LIBERTY)
	@mkdir -p $(@D)
	TMPDIR=/tmp $(YOSYS) -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'
	@grep -q '^module sg13g2_sdfrbpq_1' $@ || { echo "scan: no scan flop model in $@"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One folder a netlist, named after its stage folder and file
SCAN_NAME       = $(notdir $(patsubst %/,%,$(dir $(abspath $(NETLIST)))))_$(basename $(notdir $(NETLIST)))
SCAN_DIR        = $(SCAN_ROOT)/$(SCAN_NAME)
SCAN_BUG_DIR    = $(SCAN_ROOT)/bug_$(SCAN_NAME)

# $(1) folder holding scan_chains.svh, $(2) netlist, $(3) log
SCAN_RUN        = timeout $(SIM_TIMEOUT) $(SIM) sim --top scan_tb --seed 1 --threads $(SIM_THREADS) \
                  -nospecify -DFUNCTIONAL --timescale 1ns/1ps -I $(1) \
                  $(SCAN_MODELS) $(SRAM_MODELS) $(2) $(SCAN_TB) > $(3) 2>&1

.PHONY: scan-sim scan-bug scan-netlist-given

scan-netlist-given:
	@test -n "$(NETLIST)" || { echo "scan: NETLIST=path is required"; exit 1; }
	@test -f "$(NETLIST)" || { echo "scan: no netlist at $(NETLIST)"; exit 1; }

scan-sim: scan-netlist-given $(if $(filter kit,$(SCAN_CELLS)),,$(LIBERTY_CELLS))
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@start=$$(date +%s.%N); \
	$(TRACE) --header $(SCAN_DIR)/scan_chains.svh --report $(SCAN_DIR)/chains.rpt $(NETLIST) \
	    || { echo "scan: chain trace failed, report in $(SCAN_DIR)/chains.rpt"; exit 1; }; \
	traced=$$(date +%s.%N); \
	$(call SCAN_RUN,$(SCAN_DIR),$(NETLIST),$(SCAN_DIR)/sim.log); status=$$?; \
	done=$$(date +%s.%N); \
	grep '^scan: ' $(SCAN_DIR)/sim.log | grep -v '^scan: ERROR' ; \
	grep '^scan: ERROR' $(SCAN_DIR)/sim.log | head -n 8; \
	awk -v a=$$start -v b=$$traced -v c=$$done -v cells=$(SCAN_CELLS) \
	    'BEGIN { printf "scan: trace %.1f s, simulation %.1f s (%s cells)\n", b - a, c - b, cells }' \
	    | tee $(SCAN_DIR)/time.rpt; \
	if [ "$$status" = 0 ] && grep -q '^scan: PASS' $(SCAN_DIR)/sim.log; then \
	    echo "scan: passed, log in $(SCAN_DIR)/sim.log"; \
	else \
	    echo "scan: failed (exit $$status), log in $(SCAN_DIR)/sim.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Cut chain
# ----------------------------------------------------------------------------

# The cut copy must fail twice: the trace must reject it, and the shift test
# with the good netlist's lengths must fail on the cut chain and no other
scan-bug: scan-netlist-given $(if $(filter kit,$(SCAN_CELLS)),,$(LIBERTY_CELLS))
	@rm -rf $(SCAN_BUG_DIR) && mkdir -p $(SCAN_BUG_DIR)
	@$(TRACE) --header $(SCAN_BUG_DIR)/scan_chains.svh $(NETLIST) > $(SCAN_BUG_DIR)/good_chains.rpt \
	    || { echo "scan-bug: the good netlist does not trace"; exit 1; }
	@$(PYTHON) $(CUT_SCRIPT) --liberty $(CELL_LIBERTY) --chain $(CUT_CHAIN) $(NETLIST) $(SCAN_BUG_DIR)/cut.v
	@$(TRACE) $(SCAN_BUG_DIR)/cut.v > $(SCAN_BUG_DIR)/cut_chains.rpt; status=$$?; \
	grep '^ERROR' $(SCAN_BUG_DIR)/cut_chains.rpt | head -n 3; \
	if [ "$$status" = 1 ] && grep -q '^ERROR: chain $(CUT_CHAIN): ends after' $(SCAN_BUG_DIR)/cut_chains.rpt; then \
	    echo "scan-bug: the trace rejected the cut chain, as expected"; \
	else \
	    echo "scan-bug: the trace did not reject the cut chain (exit $$status)"; exit 1; \
	fi
	@$(call SCAN_RUN,$(SCAN_BUG_DIR),$(SCAN_BUG_DIR)/cut.v,$(SCAN_BUG_DIR)/sim.log); status=$$?; \
	grep '^scan: chain' $(SCAN_BUG_DIR)/sim.log; \
	wrong=$$(grep -c '^scan: chain [0-9]* .*: [1-9][0-9]* of' $(SCAN_BUG_DIR)/sim.log); \
	if [ "$$status" = 1 ] && [ "$$wrong" = 1 ] \
	        && grep -q '^scan: chain $(CUT_CHAIN) .*: [1-9][0-9]* of' $(SCAN_BUG_DIR)/sim.log; then \
	    echo "scan-bug: the shift test failed on chain $(CUT_CHAIN) alone, as expected"; \
	else \
	    echo "scan-bug: the shift test did not single out chain $(CUT_CHAIN) (exit $$status)"; exit 1; \
	fi
