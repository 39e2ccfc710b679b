# ============================================================================
# lp.mk : low-power netlist of revision 2, synthesis and levels
# ============================================================================

# Included by the Makefile after synthesis. The revision-2 copy, with the
# power patch on top, is synthesized with clock gating; the two levels lay
# it out in the outlines of release 1.1.

LP_LEVELS    := $(BASE)_lp $(NARROW)_lp
LP_ROOT      := build/lp
LP_SRC       := $(LP_ROOT)/src
LP_PATCHES   := eco/rtl.patch eco/bench.patch power/rtl.patch
LP_DESIGN    := $(LP_SRC)/design.json
LP_FROZEN    := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
LP_RTL       := $(patsubst %,$(LP_SRC)/%,$(RTL))

# Fewest bits behind one enable that get a gate, and the most behind one
# gate, which is the fanout limit of the kit's cells
GATE_MIN_BITS := 4
GATE_MAX_BITS := 8

.PHONY: lp-src lp-synth lp-counts check-floorplan-gate-bad

comma := ,

# ----------------------------------------------------------------------------
# The patched copy
# ----------------------------------------------------------------------------

$(LP_ROOT)/src.sha: FORCE
	$(call stamp,design.json $(LP_FROZEN) $(LP_PATCHES) scripts/eco_copy.py,)

$(LP_DESIGN): $(LP_ROOT)/src.sha
	python3 scripts/eco_copy.py --design design.json $(addprefix --patch ,$(LP_PATCHES)) --out $(LP_SRC)

lp-src: $(LP_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis with clock gating
# ----------------------------------------------------------------------------

LP_SYNTH_DIR := $(LP_ROOT)/synth
LP_SYNTH_NET := $(LP_SYNTH_DIR)/$(DESIGN).v
LP_SYNTH_SDC := $(LP_SYNTH_DIR)/constraints.sdc

# Synthesis keeps the multiplexer of every enable that it finds on a timing
# exception, and it reads the reset bypass of scan_mode as logic. The reset
# inputs' maximum delay and scan_mode's arrival from reg_clk would put the
# enable of every register with a reset on such a path, so its copy of the
# constraints leaves out those three lines: the resets are then timed as
# inputs of clk with the same one-period budget. Layout and sign-off read
# the whole file.
LP_SDC_DROPPED := '^set_max_delay .* -from \[get_ports {rst_n reg_rst_n}\]$$|^set_input_delay \{\*\}\$$register_clock .*\[get_ports {scan_en scan_mode}\] -add_delay$$'

$(LP_SYNTH_DIR)/inputs.sha: $(LP_DESIGN) FORCE
	$(call stamp,$(LP_RTL) $(SDC) $(SYNTH_LP_SCRIPT) $(SYNTH_LP_GATING) tools/tools.mk flow/lp.mk,$(SYNTH_LP_RUN) $(TOOL_VERSIONS) $(SYNTH_THREADS) $(GATE_MIN_BITS) $(GATE_MAX_BITS))

$(LP_SYNTH_NET): $(LP_SYNTH_DIR)/inputs.sha
	@rm -rf $(LP_SYNTH_DIR)/stages $(LP_SYNTH_DIR)/hints
	grep -v -E $(LP_SDC_DROPPED) $(SDC) > $(LP_SYNTH_SDC)
	@test $$(( $$(wc -l < $(SDC)) - $$(wc -l < $(LP_SYNTH_SDC)) )) -eq 3 \
	    || { echo "lp-synth: the constraints copy must drop exactly 3 lines"; rm -f $(LP_SYNTH_SDC); exit 1; }
	SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(LP_RTL)" SDC_FILE=$(LP_SYNTH_SDC) \
	    GATE_MIN_BITS=$(GATE_MIN_BITS) GATE_MAX_BITS=$(GATE_MAX_BITS) \
	    $(SYNTH_LP_RUN) > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_LP_SUMMARY) $(LP_SYNTH_DIR)/synth.log

lp-synth: $(LP_SYNTH_NET)

# Cells by unit, beside those of release 1.2's netlist: the same runs that
# keep the module borders, on the revision-2 copy without and with gating
LP_COUNT_DIRS := $(LP_ROOT)/counts_release $(LP_ROOT)/counts_gated

$(LP_ROOT)/counts.sha: $(LP_DESIGN) FORCE
	$(call stamp,$(LP_RTL) $(ECO_RTL) $(SDC) tools/unit_counts.tcl $(SYNTH_LP_GATING) $(SCRIPTS)/unit_counts.py,$(TOOL_VERSIONS) $(GATE_MIN_BITS) $(GATE_MAX_BITS))

$(LP_ROOT)/counts_gated/unit_counts.rst: $(LP_ROOT)/counts.sha
	@mkdir -p $(LP_COUNT_DIRS)
	COUNT_DIR=$(LP_ROOT)/counts_release RTL_FILES="$(ECO_RTL)" $(SYNTH_TOOL) tools/unit_counts.tcl \
	    > $(LP_ROOT)/counts_release/counts.log 2>&1 || { tail -20 $(LP_ROOT)/counts_release/counts.log; exit 1; }
	python3 $(SCRIPTS)/unit_counts.py $(LP_ROOT)/counts_release/by_unit.v $(LP_ROOT)/counts_release/unit_counts.rst \
	    $(CELL_LIB) $(MACRO_LIBS)
	COUNT_DIR=$(LP_ROOT)/counts_gated RTL_FILES="$(LP_RTL)" SDC_FILE=$(LP_SYNTH_SDC) \
	    GATE_MIN_BITS=$(GATE_MIN_BITS) GATE_MAX_BITS=$(GATE_MAX_BITS) $(SYNTH_TOOL) tools/unit_counts.tcl \
	    > $(LP_ROOT)/counts_gated/counts.log 2>&1 || { tail -20 $(LP_ROOT)/counts_gated/counts.log; exit 1; }
	python3 $(SCRIPTS)/unit_counts.py $(LP_ROOT)/counts_gated/by_unit.v $@ $(CELL_LIB) $(MACRO_LIBS)

lp-counts:
	$(MAKE) --no-print-directory eco-src lp-synth
	$(MAKE) --no-print-directory $(LP_ROOT)/counts_gated/unit_counts.rst

# ----------------------------------------------------------------------------
# Bad input of the gates' scan hookup
# ----------------------------------------------------------------------------

# The floorplan check, seen to fail on a gate whose test enable is tied low
check-floorplan-gate-bad: $(PLACE_DEF)
	$(call expect_failure,gate_test_enable_moved,\
	    DEF_FILE=$(PLACE_DEF) DAMAGE=tests/cases/gate_test_enable_moved.tcl $(VIEW_RUN) scripts/check_floorplan.tcl,\
	    has its test enable on net gate_test_enable_tied$(comma) not scan_en|FLOORPLAN CHECK FAIL)

# ----------------------------------------------------------------------------
# Power analysis of a signed-off level
# ----------------------------------------------------------------------------

# Workload power by group, unit and load enable, from the level's sign-off
# folder; the heaviest cycle's charge of the low-power base beside release
# 1.2's base fix. Both read what sign-off's power check left.
POWER_DIR     := build/power
TYPICAL_LIB   := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
power_inputs   = build/signoff/$(1)/layout/final.v build/signoff/$(1)/power/instances.tsv \
                 build/signoff/$(1)/activity/activity.tcl build/signoff/$(1)/report.json

.PHONY: power-breakdown heavy-cycle

power-breakdown:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py --netlist build/signoff/$(LEVEL)/layout/final.v \
	    --instances build/signoff/$(LEVEL)/power/instances.tsv --activity build/signoff/$(LEVEL)/activity/activity.tcl \
	    --report build/signoff/$(LEVEL)/report.json --liberty $(TYPICAL_LIB) --timer $(VIEW_TOOL) \
	    --timer-liberty $(TYPICAL_LIB) $(wildcard build/signoff/$(LEVEL)/power/macro*.lib) \
	    --odb build/signoff/$(LEVEL)/layout/final.odb --spef build/signoff/$(LEVEL)/parasitics/typ_1p20V_25C.spef \
	    --sdc build/signoff/$(LEVEL)/power/mode.sdc --name $(LEVEL) --run "sign-off of $(LEVEL)" \
	    --out $(POWER_DIR)/$(LEVEL).rst

heavy-cycle:
	@mkdir -p $(POWER_DIR)
	python3 scripts/heavy_cycle.py --liberty $(TYPICAL_LIB) \
	    --level $(BASE)_lp $(call power_inputs,$(BASE)_lp) \
	    --level $(BASE)_eco1 $(call power_inputs,$(BASE)_eco1) \
	    --out $(POWER_DIR)/heavy_cycle.rst

# Worst enable slack of the clock gates, from the level's sign-off folder:
# setup at the slow corner and hold at the fast one, one session each
SLOW_GATE_LIBS := $(CELL_LIB) $(MACRO_LIBS)
FAST_GATE_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: gate-slack

# The timer's status is kept apart from the report, since a pipe would
# hide a session that stopped
gate_slack_run = SIGNOFF_DIR=build/signoff/$(LEVEL) GATE_CORNER=$(1) GATE_LIBS="$(2)" \
	    $(VIEW_RUN) scripts/gate_slack.tcl > $(POWER_DIR)/$(LEVEL)_gate_slack_$(1).log 2>&1 \
	    || { grep -E 'gate_slack|Error' $(POWER_DIR)/$(LEVEL)_gate_slack_$(1).log | head -5; exit 1; }; \
	grep '^gate_slack: $(1)' $(POWER_DIR)/$(LEVEL)_gate_slack_$(1).log

gate-slack:
	@mkdir -p $(POWER_DIR)
	@$(call gate_slack_run,slow_1p08V_125C,$(SLOW_GATE_LIBS))
	@$(call gate_slack_run,fast_1p32V_m40C,$(FAST_GATE_LIBS))
