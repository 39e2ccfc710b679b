# ============================================================================
# eco.mk : revision 2, a metal-only fix on the routed databases of release 1.1
# ============================================================================

# Included by the Makefile after backend.mk. The frozen RTL, bench and flow
# build the two release 1.1 outlines as before; the patches in eco/ make a
# copy of revision 2 under build/, which is synthesized only to give the
# fix its reference. Each ECO level starts from its outline's final
# database and changes Metal1 to Metal3 and their vias alone.

ECO_ROOT     := build/eco1
ECO_SRC      := $(ECO_ROOT)/src
ECO_PATCHES  := eco/rtl.patch eco/bench.patch
ECO_DESIGN   := $(ECO_SRC)/design.json
ECO_FROZEN   := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
ECO_RTL      := $(patsubst %,$(ECO_SRC)/%,$(RTL))

.PHONY: eco-src eco-synth early-eco eco-bench eco-bench-frozen eco-equiv eco-equiv-bad check-floorplan-eco-bad doc-picture-eco

# ----------------------------------------------------------------------------
# The patched copy
# ----------------------------------------------------------------------------

$(ECO_ROOT)/src.sha: FORCE
	$(call stamp,design.json $(ECO_FROZEN) $(ECO_PATCHES) scripts/eco_copy.py,)

$(ECO_DESIGN): $(ECO_ROOT)/src.sha
	python3 scripts/eco_copy.py --design design.json $(addprefix --patch ,$(ECO_PATCHES)) --out $(ECO_SRC)

eco-src: $(ECO_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis of the patched copy: the reference that the fix is read from,
# and files.synth of both ECO levels
# ----------------------------------------------------------------------------

ECO_SYNTH_DIR := $(ECO_ROOT)/synth
ECO_SYNTH_NET := $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_RUN) $(TOOL_VERSIONS) $(SYNTH_THREADS))

$(ECO_SYNTH_NET): $(ECO_SYNTH_DIR)/inputs.sha
	@rm -rf $(ECO_SYNTH_DIR)/stages
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)" $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_NET)

# CI places neither fix, so their constraints are held to their limits on
# the patched copy's synthesized netlist
early-eco: $(ECO_SYNTH_NET)
	$(foreach level,$(ECO_LEVELS),$(SIGNOFF_TOOL) run signoff/$(level).toml --early $(ECO_SYNTH_NET) \
	    --out build/$(level)/early -j $(PNR_THREADS) &&) true

# ----------------------------------------------------------------------------
# Bench of revision 2
# ----------------------------------------------------------------------------

ECO_CONFIGS := $(foreach level,$(ECO_LEVELS),signoff/$(level).toml)
ECO_BENCH_CHECKS := lock,design,bench

# The patches apply, and the patched bench passes, under both ECO levels
eco-bench: $(ECO_DESIGN)
	$(foreach config,$(ECO_CONFIGS),$(SIGNOFF_TOOL) run $(config) --only $(ECO_BENCH_CHECKS) \
	    --out build/signoff/bench_$(basename $(notdir $(config))) &&) true

# The revision-2 bench fails on the frozen RTL, on the clamp and ID cases
ECO_FROZEN_SRC := build/eco1-frozen/src

eco-bench-frozen:
	python3 scripts/eco_copy.py --design design.json $(addprefix --patch ,$(filter-out eco/rtl.patch,$(ECO_PATCHES))) \
	    --out $(ECO_FROZEN_SRC)
	$(call expect_failure,bench_frozen_rtl,\
	    $(SIGNOFF_TOOL) run signoff/$(BASE)_eco1.toml --only $(ECO_BENCH_CHECKS) -D eco_src=$(ECO_FROZEN_SRC) \
	    --out build/signoff/bench_frozen_rtl,\
	    run/test=lms_gaps: BENCH FAIL|ID in the first cycle after a register reset|SIGNOFF FAIL)
	@grep -m1 'clamp burst:' build/signoff/bench_frozen_rtl/bench/run.test=lms_gaps.log \
	    || { echo "test: bench_frozen_rtl fails, but not in the clamp burst"; exit 1; }

# ----------------------------------------------------------------------------
# The fix on one outline: spare gates joined by query, the changed nets
# routed in a scratch session on Metal1 to Metal3, their wiring spliced into
# the patched DEF, and the final files of the level
# ----------------------------------------------------------------------------

ifneq ($(ECO_START),)

ECO_DIR      := $(BUILD)/eco
ECO_START_DB := build/$(ECO_START)/final/$(DESIGN).odb
ECO_START_SPEF := build/$(ECO_START)/final/$(DESIGN).spef
ECO_IN       := $(ECO_START_DB) $(SDC) $(SETTINGS) flow/settings/$(ECO_START).tcl $(SCRIPTS)/corners.tcl \
                $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco_finish.tcl $(SCRIPTS)/eco_timing.tcl \
                scripts/eco_splice.py $(ECO_START_SPEF)

$(ECO_START_DB): FORCE
	$(MAKE) --no-print-directory LEVEL=$(ECO_START) final

$(ECO_DIR)/inputs.sha: $(ECO_START_DB) FORCE
	$(call stamp,$(ECO_IN),$(BACKEND_RUN) $(TOOL_VERSIONS))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NET) $(FINAL_SPEF) $(FINAL_SPARES) &: $(ECO_DIR)/inputs.sha
	@rm -rf $(FINAL_DIR)
	@mkdir -p $(FINAL_DIR)
	BUILD_DIR=$(ECO_DIR) START_DB=$(ECO_START_DB) START_SPEF=$(ECO_START_SPEF) \
	    $(BACKEND_RUN) $(SCRIPTS)/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { grep -E $(BACKEND_FAILS)'|^eco:' $(ECO_DIR)/eco.log | head -40; exit 1; }
	BUILD_DIR=$(ECO_DIR) $(BACKEND_RUN) $(SCRIPTS)/eco_route.tcl > $(ECO_DIR)/eco_route.log 2>&1 \
	    || { grep -E $(BACKEND_FAILS)'|^eco_route:' $(ECO_DIR)/eco_route.log | head -40; exit 1; }
	python3 scripts/eco_splice.py --patched $(ECO_DIR)/patched.def --routed $(ECO_DIR)/scratch_routed.def \
	    --nets $(ECO_DIR)/changed_nets.txt --lef $(TECH_LEF) --out $(ECO_DIR)/$(DESIGN).def
	BUILD_DIR=$(FINAL_DIR) ECO_DEF=$(ECO_DIR)/$(DESIGN).def ECO_SPARES=$(ECO_DIR)/spares_used.txt \
	    ECO_NETS=$(ECO_DIR)/changed_nets.txt $(BACKEND_RUN) $(SCRIPTS)/eco_finish.tcl > $(FINAL_DIR)/finish.log 2>&1 \
	    || { grep -E $(BACKEND_FAILS) $(FINAL_DIR)/finish.log | head -40; exit 1; }
	cp $(ECO_DIR)/steps.rpt $(ECO_DIR)/timing_before.rpt $(ECO_DIR)/spares_used.txt $(ECO_DIR)/changed_nets.txt \
	    $(FINAL_DIR)/
	@grep -E '^(eco|eco_route):' $(ECO_DIR)/eco.log $(ECO_DIR)/eco_route.log | cut -d: -f2-
	@grep -E '^final:' $(FINAL_DIR)/finish.log

final: $(FINAL_DB)

# Sign-off reads the patched copy as the design and its synthesis as
# files.synth
signoff-level: $(ECO_DESIGN) $(ECO_SYNTH_NET)

# The routed ECO netlist against the patched RTL, with the patched copy's
# synthesis giving the register hints
ECO_EQUIV_DIR := $(BUILD)/eco_equiv

$(ECO_EQUIV_DIR)/inputs.sha: $(FINAL_NET) $(ECO_SYNTH_NET) FORCE
	$(call stamp,$(ECO_RTL) $(FINAL_NET) $(EQUIV_FILES) tools/tools.mk,$(TOOL_VERSIONS))

$(ECO_EQUIV_DIR)/passed: $(ECO_EQUIV_DIR)/inputs.sha
	@rm -f $@
	EQUIV_DIR=$(ECO_EQUIV_DIR) NETLIST=$(FINAL_NET) STAGES=$(ECO_SYNTH_DIR)/stages RTL_FILES="$(ECO_RTL)" $(EQUIV_RUN)
	@touch $@

eco-equiv: $(ECO_EQUIV_DIR)/passed

# The same check, seen to fail on the start's netlist, which lacks the fix
eco-equiv-bad: $(ECO_SYNTH_NET)
	$(call expect_failure,equiv_unpatched,\
	    EQUIV_DIR=$(CASE_DIR)/equiv_unpatched/work NETLIST=build/$(ECO_START)/final/$(DESIGN).v \
	    STAGES=$(ECO_SYNTH_DIR)/stages RTL_FILES="$(ECO_RTL)" $(EQUIV_RUN),\
	    EQUIV FAIL)

# Picture of the fix for the README and the runs record; generated here and
# committed
doc-picture-eco: $(FINAL_DEF)
	python3 scripts/eco_picture.py --def $(FINAL_DEF) --lef $(CELL_LEF) --nets $(FINAL_DIR)/changed_nets.txt \
	    --spares $(FINAL_DIR)/spares_used.txt --out doc/$(LEVEL)_fix.png

# The floorplan check of the fix, seen to fail when a used spare gate or a
# tie that holds a logic pin is left off its list
check-floorplan-eco-bad: $(FINAL_DEF)
	$(call expect_failure,spares_used_short,\
	    CHECK_STAGE=routed DEF_FILE=$(FINAL_DEF) SPARES_USED=$(FINAL_DIR)/spares_used.txt \
	    DAMAGE=tests/cases/spares_used_short.tcl $(VIEW_RUN) scripts/check_floorplan.tcl,\
	    drives eco_|is not on a tie of its group|FLOORPLAN CHECK FAIL)
	$(call expect_failure,spares_tie_listed_free,\
	    CHECK_STAGE=routed DEF_FILE=$(FINAL_DEF) SPARES_USED=$(FINAL_DIR)/spares_used.txt \
	    DAMAGE=tests/cases/spares_tie_listed_free.tcl $(VIEW_RUN) scripts/check_floorplan.tcl,\
	    _tie_lo0 is listed as free but its net spare_|reaches logic pin|FLOORPLAN CHECK FAIL)

endif
