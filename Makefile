# ============================================================================
# Makefile : hawkmoth_ec from RTL to global placement, and its checks
# ============================================================================

include tools/tools.mk

# Two outlines of one netlist: the base L, and the narrow L that reads the
# base's scan netlist. LEVEL picks one; without it, sign-off takes both.
DESIGN    := hawkmoth_ec
BASE      := hawkmoth_ec
NARROW    := hawkmoth_ec_narrow
LEVELS    := $(BASE) $(NARROW)
# Revision 2: a metal-only fix on each outline's final database
ECO_LEVELS := $(BASE)_eco1 $(NARROW)_eco1
ECO_START  := $(patsubst %_eco1,%,$(filter $(ECO_LEVELS),$(LEVEL)))
LEVEL     ?= $(BASE)
BUILD     := build/$(LEVEL)
ifndef RTL
RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SDC       := flow/constraints/$(DESIGN).sdc
SETTINGS  := flow/settings/$(LEVEL).tcl
SIGNOFF   := signoff/$(LEVEL).toml
SCRIPTS   := flow/scripts

# Kit views as sign-off reads them: the flow platform's copy where it has one
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS     := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
view        = $(firstword $(wildcard $(PLATFORM)/$(1)) $(KIT)/$(2)/$(1))
CELL_LIB   := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(foreach macro,$(MACROS),$(call view,lib/$(macro)_slow_1p08V_125C.lib,sg13g2_sram))
TECH_LEF   := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF   := $(PLATFORM)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(call view,lef/$(macro).lef,sg13g2_sram))

export PDK_ROOT FLOW_HOME
export TOP            := $(DESIGN)
export SDC_FILE       := $(SDC)
export SLOW_CELL_LIB  := $(CELL_LIB)
export SLOW_MACRO_LIBS := $(MACRO_LIBS)
export TECH_LEF CELL_LEF MACRO_LEFS SYNTH_THREADS
export LAYOUT_SETTINGS := $(SETTINGS)

.PHONY: all synth counts floorplan place early equiv check-floorplan congestion picture doc-picture-placed \
        decap-capacitance decap-capacitance-bad \
        bench function reset-edges reset-edges-bad capture-check capture-check-bad ci ci-flow ci-lp test-checks test-flow-checks check-floorplan-bad clean FORCE \
        compare-pins compare-pins-bad
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and the commands that run it.
# It is rewritten only when that content changes, so a stage reruns on new
# content and never on a new date alone. Each make writes its own scratch
# copy, since two outlines' runs can check the base's stamps at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { printf '%s\n' '$(strip $(2))'; sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $@ changed"; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR  := build/$(BASE)/synth
SYNTH_NET  := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_IN   := design.json $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_IN),$(SYNTH_RUN) $(TOOL_VERSIONS) $(SYNTH_THREADS))

$(SYNTH_NET): $(SYNTH_DIR)/inputs.sha
	@rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL)" $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NET)

# Cells by unit of the plan, from a run that keeps the module borders
COUNT_DIR := build/$(BASE)/counts

$(COUNT_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_IN) tools/unit_counts.tcl $(SCRIPTS)/unit_counts.py,$(TOOL_VERSIONS))

$(COUNT_DIR)/unit_counts.rst: $(COUNT_DIR)/inputs.sha
	COUNT_DIR=$(COUNT_DIR) RTL_FILES="$(RTL)" $(SYNTH_TOOL) tools/unit_counts.tcl > $(COUNT_DIR)/counts.log 2>&1 \
	    || { tail -20 $(COUNT_DIR)/counts.log; exit 1; }
	python3 $(SCRIPTS)/unit_counts.py $(COUNT_DIR)/by_unit.v $@ $(CELL_LIB) $(MACRO_LIBS)

counts: $(COUNT_DIR)/unit_counts.rst

# Revision 2's low-power netlist, synthesized with clock gating
include flow/lp.mk

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, pins, scan flops, power grid
# ----------------------------------------------------------------------------

# The base starts from synthesis; the narrow outline from the base's netlist
# as its chains were stitched, which the base's placement writes
# The low-power levels do the same from the gated netlist
SCAN_LEVEL    := $(if $(filter %_lp,$(LEVEL)),$(BASE)_lp,$(BASE))
BASE_SCAN_NET := build/$(SCAN_LEVEL)/place/$(DESIGN)_scan.v
ifeq ($(LEVEL),$(BASE))
FLOOR_NET  := $(SYNTH_NET)
else ifeq ($(LEVEL),$(BASE)_lp)
FLOOR_NET  := $(LP_SYNTH_NET)
else
FLOOR_NET  := $(BASE_SCAN_NET)

$(BASE_SCAN_NET): FORCE
	$(MAKE) --no-print-directory LEVEL=$(SCAN_LEVEL) place
endif

FLOOR_DIR  := $(BUILD)/floorplan
FLOOR_DB   := $(FLOOR_DIR)/$(DESIGN).odb
LAYOUT_IN  := $(SDC) $(sort flow/settings/$(BASE).tcl $(if $(filter $(NARROW)_lp,$(LEVEL)),flow/settings/$(NARROW).tcl) $(SETTINGS)) $(SCRIPTS)/setup.tcl $(SCRIPTS)/checks.tcl
FLOOR_IN   := $(FLOOR_NET) $(LAYOUT_IN) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/macros.tcl \
              $(SCRIPTS)/pins.tcl $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/power_grid.tcl

$(FLOOR_DIR)/inputs.sha: $(FLOOR_NET) FORCE
	$(call stamp,$(FLOOR_IN),$(PNR_RUN) $(TOOL_VERSIONS))

$(FLOOR_DB): $(FLOOR_DIR)/inputs.sha
	BUILD_DIR=$(FLOOR_DIR) NETLIST=$(FLOOR_NET) $(PNR_RUN) $(SCRIPTS)/floorplan.tcl > $(FLOOR_DIR)/floorplan.log 2>&1 \
	    || { grep -E 'FLOW FAIL|fault:|ERROR|Error' $(FLOOR_DIR)/floorplan.log | head -40; exit 1; }
	@grep -E '^(constraints|macros|pins|scan|supplies):' $(FLOOR_DIR)/floorplan.log

floorplan: $(FLOOR_DB)

# ----------------------------------------------------------------------------
# Placement: global placement, scan stitching, repair, checks in every mode
# ----------------------------------------------------------------------------

PLACE_DIR  := $(BUILD)/place
PLACE_DB   := $(PLACE_DIR)/$(DESIGN).odb
PLACE_DEF  := $(PLACE_DIR)/$(DESIGN).def
PLACE_NET  := $(PLACE_DIR)/$(DESIGN).v
PLACE_IN   := $(FLOOR_DB) $(LAYOUT_IN) $(SCRIPTS)/place.tcl $(SCRIPTS)/port_registers.tcl $(SCRIPTS)/spares.tcl \
              $(SCRIPTS)/sram_registers.tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/check_modes.tcl

$(PLACE_DIR)/inputs.sha: $(FLOOR_DB) FORCE
	$(call stamp,$(PLACE_IN),$(PNR_RUN) $(TOOL_VERSIONS))

PLACE_OUT  := $(PLACE_DB) $(PLACE_DEF) $(PLACE_NET) $(if $(filter $(BASE) $(BASE)_lp,$(LEVEL)),$(PLACE_DIR)/$(DESIGN)_scan.v)

$(PLACE_OUT) &: $(PLACE_DIR)/inputs.sha
	BUILD_DIR=$(PLACE_DIR) FLOORPLAN_DB=$(FLOOR_DB) $(PNR_RUN) $(SCRIPTS)/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	    || { grep -E 'FLOW FAIL|fault:|ERROR|Error|^  ' $(PLACE_DIR)/place.log | head -40; exit 1; }
	@for mode in capture shift; do \
	    BUILD_DIR=$(PLACE_DIR) PLACED_DB=$(PLACE_DB) CHECK_MODE=$$mode $(PNR_RUN) $(SCRIPTS)/check_modes.tcl \
	        > $(PLACE_DIR)/check_$$mode.log 2>&1 \
	        || { grep -E 'FLOW FAIL|ERROR|Error|^  ' $(PLACE_DIR)/check_$$mode.log | head -40; rm -f $@; exit 1; }; \
	    grep '^constraints:' $(PLACE_DIR)/check_$$mode.log; \
	done
	@grep -E '^(constraints|macros|scan|supplies|place):' $(PLACE_DIR)/place.log

place: $(PLACE_DB)

# ----------------------------------------------------------------------------
# Checks after placement
# ----------------------------------------------------------------------------

EARLY_DIR  := $(BUILD)/early

early: $(PLACE_DEF)
	$(SIGNOFF_TOOL) run $(SIGNOFF) --early $(PLACE_DEF) --out $(EARLY_DIR) -j $(PNR_THREADS)

EQUIV_DIR  := $(BUILD)/equiv

# The gated netlist is proved against its patched copy, by the hints of its
# synthesis, which read the gates as enables
ifeq ($(LEVEL),$(BASE)_lp)
EQUIV_RTL    := $(LP_RTL)
EQUIV_HINTS  := $(LP_SYNTH_DIR)/hints
EQUIV_SETUP  := EQUIV_JOB=$(EQUIV_LP_JOB)
else
EQUIV_RTL    := $(RTL)
EQUIV_HINTS  := $(SYNTH_DIR)/stages
EQUIV_SETUP  :=
endif

$(EQUIV_DIR)/inputs.sha: $(PLACE_NET) FORCE
	$(call stamp,$(EQUIV_RTL) $(PLACE_NET) $(EQUIV_FILES) tools/tools.mk,$(TOOL_VERSIONS))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha
	@rm -f $@
	EQUIV_DIR=$(EQUIV_DIR) NETLIST=$(PLACE_NET) STAGES=$(EQUIV_HINTS) RTL_FILES="$(EQUIV_RTL)" $(EQUIV_SETUP) $(EQUIV_RUN)
	@touch $@

equiv: $(EQUIV_DIR)/passed

check-floorplan: $(PLACE_DEF)
	DEF_FILE=$(PLACE_DEF) $(VIEW_RUN) scripts/check_floorplan.tcl

# Global routing trial on a copy: congestion at the macro channels
ROUTE_DIR  := $(BUILD)/route_trial

$(ROUTE_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(LAYOUT_IN) $(SCRIPTS)/route_trial.tcl,$(PNR_RUN) $(TOOL_VERSIONS))

$(ROUTE_DIR)/route.rpt: $(ROUTE_DIR)/inputs.sha
	BUILD_DIR=$(ROUTE_DIR) PLACED_DB=$(PLACE_DB) $(PNR_RUN) $(SCRIPTS)/route_trial.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	    || { grep -E 'FLOW FAIL|ERROR|Error|^Total |GRT-9011' $(ROUTE_DIR)/route.log | head -40; exit 1; }
	@grep -E '^Total |GRT-9011' $(ROUTE_DIR)/route.log
	@cat $@

congestion: $(ROUTE_DIR)/route.rpt

PICTURE    := $(BUILD)/picture/$(DESIGN).png

$(PICTURE): $(PLACE_DEF) $(SCRIPTS)/picture.tcl
	@mkdir -p $(@D)
	DEF_FILE=$(PLACE_DEF) IMAGE_FILE=$@ $(VIEW_RUN) $(SCRIPTS)/picture.tcl > $(@D)/picture.log 2>&1
	@test -s $@

picture: $(PICTURE)

# Small picture for the README, generated here and committed
doc-picture-placed: $(PLACE_DEF) $(SCRIPTS)/picture.tcl
	@mkdir -p $(BUILD)/picture
	DEF_FILE=$(PLACE_DEF) IMAGE_FILE=doc/$(LEVEL)_placed.png IMAGE_WIDTH=640 \
	    $(VIEW_RUN) $(SCRIPTS)/picture.tcl > $(BUILD)/picture/doc_picture.log 2>&1
	@test -s doc/$(LEVEL)_placed.png

# Supply capacitance of the kit's decap cells, which its views do not give
DECAP_DIR := build/decap

decap-capacitance:
	python3 scripts/decap_capacitance.py --work $(DECAP_DIR)

decap-capacitance-bad:
	$(call expect_failure,decap_empty,python3 scripts/decap_capacitance.py --work $(DECAP_DIR)/bad --check-bad,\
	    missing or not positive|decap_capacitance: FAIL)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF_TOOL) run $(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# Since the RTL freeze, CI also holds the bench to coverage and mutants
FUNCTION_JOBS := 12

function:
	$(SIGNOFF_TOOL) run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/function

# The narrow outline is placed and checked beside the base, and their pins
# compared, on every change; the fixes get the early check on their netlist
ci-flow: place equiv early check-floorplan check-floorplan-bad decap-capacitance decap-capacitance-bad
	$(MAKE) --no-print-directory LEVEL=$(NARROW) place early check-floorplan
	$(MAKE) --no-print-directory compare-pins compare-pins-bad
	$(MAKE) --no-print-directory early-eco

# The low-power netlist: gated synthesis, placement, its proof with the
# gates read as enables, the early checks and the gates' scan hookup, the
# bench on the power patch, and the patch's proof at the LMS's tap writes
# with its bad input (the canceller's proof takes some 40 minutes)
ci-lp:
	$(MAKE) --no-print-directory LEVEL=$(BASE)_lp place equiv early check-floorplan check-floorplan-gate-bad
	$(MAKE) --no-print-directory LEVEL=$(NARROW)_lp place early
	$(SIGNOFF_TOOL) run signoff/$(BASE)_lp.toml --only lock,design,bench --out build/signoff/bench_lp
	$(MAKE) --no-print-directory power-patch-proof-ec_lms_tap_writes power-patch-proof-bad

# The reset edge run compares a second DUT's SRAM inputs after a core reset,
# in a build of the bench that sign-off never reads; its bad input is the
# core reset asserted asynchronously
RESET_EDGE_CASE := build/cases/reset_async_assert
RESET_EDGE_BAD_RUN = $(MAKE) --no-print-directory -f tb/bench.mk bench-reset-edges BENCH_DIR=$(RESET_EDGE_CASE)/tb \
                     RTL_FILES="$(addprefix $(RESET_EDGE_CASE)/,$(RTL))"

reset-edges:
	$(MAKE) --no-print-directory -f tb/bench.mk bench-reset-edges

reset-edges-bad:
	@rm -rf $(RESET_EDGE_CASE)
	@mkdir -p $(RESET_EDGE_CASE)
	cp -r rtl $(RESET_EDGE_CASE)/
	patch -s -d $(RESET_EDGE_CASE) -p1 < tests/cases/reset_async_assert.patch
	$(call expect_failure,reset_async_assert,$(RESET_EDGE_BAD_RUN),differ from the twin|run reset_edges: FAIL)

# The capture unit alone, with a sample in the first cycle of arming; its bad
# input starts the write-back of recent samples one cycle later
CAPTURE_TB     := tests/capture/capture_tb.sv
CAPTURE_DIR    ?= build/capture
CAPTURE_SOURCE ?=
CAPTURE_CASE   := build/cases/capture_first_cycle_released
CAPTURE_BAD_RUN = $(MAKE) --no-print-directory capture-check CAPTURE_DIR=$(CAPTURE_CASE)/check CAPTURE_SOURCE=$(CAPTURE_CASE)/

capture-check:
	@mkdir -p $(CAPTURE_DIR)
	verilator --binary --timing -Wno-fatal -j 2 --top-module capture_tb -Mdir $(CAPTURE_DIR)/obj \
	    $(LEVEL_MACROS) $(LEVEL_CORES) $(addprefix $(CAPTURE_SOURCE),rtl/ec_capture.sv rtl/ec_sram_512x32.sv) $(CAPTURE_TB) \
	    > $(CAPTURE_DIR)/build.log 2>&1 || { tail -n 30 $(CAPTURE_DIR)/build.log; exit 1; }
	@timeout 60 $(CAPTURE_DIR)/obj/Vcapture_tb > $(CAPTURE_DIR)/capture.log 2>&1; \
	grep -e ERROR -e '^CAPTURE' $(CAPTURE_DIR)/capture.log; \
	grep -q '^CAPTURE PASS' $(CAPTURE_DIR)/capture.log

capture-check-bad:
	@rm -rf $(CAPTURE_CASE)
	@mkdir -p $(CAPTURE_CASE)
	cp -r rtl $(CAPTURE_CASE)/
	patch -s -d $(CAPTURE_CASE) -p1 < tests/cases/capture_first_cycle_released.patch
	$(call expect_failure,capture_first_cycle_released,$(CAPTURE_BAD_RUN),position 100 holds|CAPTURE FAIL)

ci: function reset-edges reset-edges-bad capture-check capture-check-bad eco-bench eco-bench-frozen ci-flow ci-lp

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check of the flow and of the floorplan check is seen to fail on a bad
# input from tests/cases: the run must fail and print every text given
CASE_DIR   := $(BUILD)/cases

# $(1) case, $(2) command, $(3) texts that the failure prints, separated by |
define expect_failure
	@mkdir -p $(CASE_DIR)/$(1)
	@if $(2) > $(CASE_DIR)/$(1)/run.log 2>&1; then echo "test: $(1) passed, but must fail"; exit 1; fi
	@printf '%s\n' '$(strip $(3))' | tr '|' '\n' | while read -r text; do \
	    grep -q -- "$$text" $(CASE_DIR)/$(1)/run.log \
	        || { echo "test: $(1) failed without printing '$$text'"; tail -5 $(CASE_DIR)/$(1)/run.log; exit 1; }; \
	    echo "test: $(1) failed as it must: $$(grep -m1 -- "$$text" $(CASE_DIR)/$(1)/run.log | cut -c1-160)"; \
	done
endef

FLOOR_CASE  = BUILD_DIR=$(CASE_DIR)/$(1) NETLIST=$(SYNTH_NET) $(2) $(PNR_RUN) $(SCRIPTS)/floorplan.tcl

test-flow-checks: $(SYNTH_NET)
	$(call expect_failure,unmatched,$(call FLOOR_CASE,unmatched,SDC_FILE=tests/cases/sdc_unmatched.sdc),\
	    FLOW FAIL: constraints for mode func match nothing|u_csr.no_such_register)
	$(call expect_failure,unconstrained,$(call FLOOR_CASE,unconstrained,SDC_FILE=tests/cases/sdc_unconstrained.sdc),\
	    FLOW FAIL: mode func has unconstrained endpoints|out_valid)
	$(call expect_failure,macro_rotated,$(call FLOOR_CASE,macro_rotated,DAMAGE=tests/cases/macro_rotated.tcl),\
	    is R90: only R0 and MX|macro faults)
	$(call expect_failure,grid_unreached,$(call FLOOR_CASE,grid_unreached,DAMAGE=tests/cases/grid_unreached.tcl),\
	    tap_master.u_sram.u_macro/VDDARRAY! is not reached by the grid|supply faults)

# Pins of the two outlines at one stage: chip positions and west order
PINS_STAGE  ?= place
PINS_BASE   ?= $(BASE)
PINS_NARROW ?= $(NARROW)
PINS_DEFS   := --base build/$(PINS_BASE)/$(PINS_STAGE)/$(DESIGN).def --narrow build/$(PINS_NARROW)/$(PINS_STAGE)/$(DESIGN).def \
               $(if $(PINS_SAME),--same-outline)

compare-pins:
	python3 scripts/compare_pins.py $(PINS_DEFS)

compare-pins-bad:
	$(call expect_failure,pins_moved,python3 scripts/compare_pins.py $(PINS_DEFS) --damage tests/cases/pins_moved.json,\
	    stands at chip|changed their order|PIN COMPARE FAIL)

check-floorplan-bad: $(PLACE_DEF)
	$(call expect_failure,floorplan_damage,\
	    DEF_FILE=$(PLACE_DEF) DAMAGE=tests/cases/floorplan_damage.tcl $(VIEW_RUN) scripts/check_floorplan.tcl,\
	    tap_master.u_sram.u_macro is R90|port clk lies in the west strip|VDDARRAY! is not reached by a Metal5 strap|chain 3 forks or breaks|FLOORPLAN CHECK FAIL)
	$(call expect_failure,spares_removed,\
	    DEF_FILE=$(PLACE_DEF) DAMAGE=tests/cases/spares_removed.tcl $(VIEW_RUN) scripts/check_floorplan.tcl,\
	    has no spare group within|beyond a spare group|is not on a tie of its group|FLOORPLAN CHECK FAIL)

test-checks: test-flow-checks check-floorplan-bad compare-pins-bad abstract-bad decap-capacitance-bad

clean:
	rm -rf $(BUILD)

# Simulation checks of the scan chains and of unknowns after reset. They
# take the level's RTL, bench and SRAM macros from its design description
# when a recipe needs them, since a patched copy is written during the flow.
LEVEL_DESIGN   ?= $(if $(filter $(ECO_LEVELS),$(LEVEL)),$(ECO_DESIGN),$\
                  $(if $(filter $(LP_LEVELS),$(LEVEL)),$(LP_DESIGN),$\
                  $(if $(filter $(LEVELS),$(LEVEL)),design.json)))

include tb/design.mk

include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
include flow/backend.mk
include flow/eco.mk

# The project's own checks on the routed block
# On an ECO level, the floorplan check counts the spare gates that the fix
# used as logic
final-checks: $(FINAL_DEF) $(FINAL_NET) $(VIEWS_DIR)/$(DESIGN).lef
	CHECK_STAGE=routed DEF_FILE=$(FINAL_DEF) $(if $(ECO_START),SPARES_USED=$(FINAL_DIR)/spares_used.txt) \
	    $(VIEW_RUN) scripts/check_floorplan.tcl
	python3 scripts/check_abstract.py --lef $(VIEWS_DIR)/$(DESIGN).lef --def $(FINAL_DEF)
	$(MAKE) xcheck-netlist NETLIST=$(FINAL_NET) $(if $(ECO_START)$(filter %_lp,$(LEVEL)),XCHECK_ARGS=+revision=2)
	$(MAKE) scan-sim NETLIST=$(FINAL_NET)
	$(if $(ECO_START),$(MAKE) check-floorplan-eco-bad eco-equiv eco-equiv-bad)

# Small pictures of the routed block and its first global route, for the
# README and the runs record; generated here and committed
doc-pictures: $(FINAL_DEF) $(ROUTED_DIR)/global_route.def
	DEF_FILE=$(FINAL_DEF) IMAGE_FILE=doc/$(LEVEL)_routed.png IMAGE_WIDTH=640 \
	    $(VIEW_RUN) $(SCRIPTS)/picture.tcl > $(FINAL_DIR)/doc_picture.log 2>&1
	DEF_FILE=$(ROUTED_DIR)/global_route.def ROUTE_SETTINGS=$(ROUTED_DIR)/route_settings.tcl \
	    IMAGE_FILE=doc/$(LEVEL)_congestion.png IMAGE_WIDTH=640 \
	    $(VIEW_RUN) $(SCRIPTS)/congestion_picture.tcl > $(ROUTED_DIR)/doc_picture.log 2>&1
	@test -s doc/$(LEVEL)_routed.png
	@test -s doc/$(LEVEL)_congestion.png

# ----------------------------------------------------------------------------
# Block-level proofs of the surviving mutants
# ----------------------------------------------------------------------------

# Open tools, since the equivalence tool gave no answer on the whole block.
# Exit 0 is a proof, 1 a difference and 2 no answer; the lines of each run
# are kept in $(BLOCK_PROOF_DIR)/<number>.log.
BLOCK_PROOF_DIR     := build/block_proof
BLOCK_PROOF_SECONDS := 1800
BLOCK_PROOFS        := 6 106 105
block_proof_6        = 6   design.json   tests/cases/mutant_6.patch
block_proof_106      = 106 design.json   tests/cases/mutant_106.patch
block_proof_105      = 105 $(ECO_DESIGN) tests/cases/mutant_106.patch
block_proof_run      = PROOF_DIR=$(BLOCK_PROOF_DIR) PROOF_SECONDS=$(BLOCK_PROOF_SECONDS) scripts/mutant_block_proof.sh

.PHONY: $(addprefix mutant-block-proof-,$(BLOCK_PROOFS)) mutant-block-proof-bad

mutant-block-proof-105: eco-src

$(addprefix mutant-block-proof-,$(BLOCK_PROOFS)): mutant-block-proof-%:
	@mkdir -p $(BLOCK_PROOF_DIR)
	@status=0; \
	$(block_proof_run) $(block_proof_$*) > $(BLOCK_PROOF_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E '^mutant|EQUAL|DIFFERENT|UNDECIDED|NO ANSWER' $(BLOCK_PROOF_DIR)/$*.log || tail -20 $(BLOCK_PROOF_DIR)/$*.log; \
	exit $$status

# A change that does reach an output must come out as a difference
mutant-block-proof-bad: CASE_DIR := $(BLOCK_PROOF_DIR)/cases
mutant-block-proof-bad:
	$(call expect_failure,mutant_block_observable,\
	    $(block_proof_run) observable design.json tests/cases/mutant_block_observable.patch,\
	    DIFFERENT: output out_valid differs|mutant observable: DIFFERENT)
