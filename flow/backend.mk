# ============================================================================
# backend.mk : clock tree to GDS, views and sign-off runs
# ============================================================================

# Included by the Makefile after its placement stage, whose variables,
# stamps and tool commands it uses. The thread count stays fixed, so that
# results do not move with the machine's load.
BACKEND_THREADS := 4
BACKEND_RUN      = $(PNR_TOOL) -no_init -threads $(BACKEND_THREADS) -exit
BACKEND_FAILS   := 'FLOW FAIL|ERROR|Error'

.PHONY: cts route final gds views abstract-bad pictures signoff signoff-level signoff-background timing \
        released-netlists $(addprefix signoff-,$(LEVELS) $(ECO_LEVELS) $(LP_LEVELS))

# Final files of a level, made by the stages below or, for a metal-only
# fix, by the ECO stages in eco.mk
FINAL_DIR  := $(BUILD)/final
FINAL_DB   := $(FINAL_DIR)/$(DESIGN).odb
FINAL_DEF  := $(FINAL_DIR)/$(DESIGN).def
FINAL_NET  := $(FINAL_DIR)/$(DESIGN).v
FINAL_SPEF := $(FINAL_DIR)/$(DESIGN).spef
FINAL_SPARES := $(FINAL_DIR)/spares.rpt

ifeq ($(ECO_START),)

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

CTS_DIR    := $(BUILD)/cts
CTS_DB     := $(CTS_DIR)/$(DESIGN).odb
CTS_IN     := $(PLACE_DB) $(SDC) $(SETTINGS) $(SCRIPTS)/corners.tcl $(SCRIPTS)/cts.tcl

$(CTS_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(CTS_IN),$(BACKEND_RUN) $(TOOL_VERSIONS))

$(CTS_DB): $(CTS_DIR)/inputs.sha
	BUILD_DIR=$(CTS_DIR) PLACED_DB=$(PLACE_DB) $(BACKEND_RUN) $(SCRIPTS)/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	    || { grep -E $(BACKEND_FAILS) $(CTS_DIR)/cts.log | head -40; exit 1; }
	@grep -E '^cts:' $(CTS_DIR)/cts.log

cts: $(CTS_DB)

# ----------------------------------------------------------------------------
# Global route, antennas, detailed route
# ----------------------------------------------------------------------------

ROUTED_DIR := $(BUILD)/route
ROUTED_DB  := $(ROUTED_DIR)/$(DESIGN).odb
ROUTED_IN  := $(CTS_DB) $(SDC) $(SETTINGS) $(SCRIPTS)/corners.tcl $(SCRIPTS)/route.tcl

$(ROUTED_DIR)/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(ROUTED_IN),$(BACKEND_RUN) $(TOOL_VERSIONS))

$(ROUTED_DB) $(ROUTED_DIR)/global_route.def &: $(ROUTED_DIR)/inputs.sha
	BUILD_DIR=$(ROUTED_DIR) CTS_DB=$(CTS_DB) $(BACKEND_RUN) $(SCRIPTS)/route.tcl > $(ROUTED_DIR)/route.log 2>&1 \
	    || { grep -E $(BACKEND_FAILS) $(ROUTED_DIR)/route.log | head -40; exit 1; }
	@grep -E '^(route|global_route|repaired):' $(ROUTED_DIR)/route.log

route: $(ROUTED_DB)

# ----------------------------------------------------------------------------
# Fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------

FINAL_IN   := $(ROUTED_DB) $(SDC) $(SETTINGS) $(SCRIPTS)/corners.tcl $(SCRIPTS)/finish.tcl $(SCRIPTS)/checks.tcl

$(FINAL_DIR)/inputs.sha: $(ROUTED_DB) FORCE
	$(call stamp,$(FINAL_IN),$(BACKEND_RUN) $(TOOL_VERSIONS))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NET) $(FINAL_SPEF) $(FINAL_SPARES) &: $(FINAL_DIR)/inputs.sha
	BUILD_DIR=$(FINAL_DIR) ROUTED_DB=$(ROUTED_DB) $(BACKEND_RUN) $(SCRIPTS)/finish.tcl > $(FINAL_DIR)/finish.log 2>&1 \
	    || { grep -E $(BACKEND_FAILS) $(FINAL_DIR)/finish.log | head -40; exit 1; }
	@grep -E '^final:' $(FINAL_DIR)/finish.log

final: $(FINAL_DB)

endif

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Cell and SRAM layouts from the kit; its SRAM bit cells ship empty
FINAL_GDS  := $(FINAL_DIR)/$(DESIGN).gds
KIT_GDS    := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
GDS_EMPTY  := 'RM_IHPSG13_1P_BITKIT_16x2_.*'
GDS_DIR    := $(BUILD)/gds

$(GDS_DIR)/inputs.sha: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) $(KIT_GDS) scripts/merge_gds.py,$(PYTHON_EXE))

$(FINAL_GDS): $(GDS_DIR)/inputs.sha
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DEF) --top $(DESIGN) \
	    --lyt $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(KIT_GDS) \
	    --allow-empty $(GDS_EMPTY) --out $@ > $(GDS_DIR)/merge.log 2>&1 \
	    || { tail -20 $(GDS_DIR)/merge.log; rm -f $@; exit 1; }
	@grep '^merge_gds:' $(GDS_DIR)/merge.log

gds: $(FINAL_GDS)

# ----------------------------------------------------------------------------
# Views: the hand-off set of one outline
# ----------------------------------------------------------------------------

VIEWS_DIR    := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func capture shift
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_FILES   := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).lef \
                $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEWS_DIR)/$(DESIGN)_spares.rpt

$(VIEWS_DIR)/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(FINAL_SPEF) $(SDC) $(SCRIPTS)/views.tcl $(SCRIPTS)/view_sdc.tcl,$(BACKEND_RUN) $(TOOL_VERSIONS) $(VIEW_CORNERS))

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(FINAL_NET)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_spares.rpt: $(FINAL_SPARES)
	@mkdir -p $(@D)
	cp $< $@

# Wire capacitance as the sign-off extraction scales it for its maximum and
# minimum RC corners; resistance stays as extracted
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ  := 1.00
SPEF_SCALE_fast := 0.88

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	@grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@ || { echo "views: no C_UNIT line scaled in $@"; rm -f $@; exit 1; }

# Each corner's timing model in a session of its own, from its own SPEF
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/inputs.sha $(VIEWS_DIR)/$(DESIGN)_%.spef
	BUILD_DIR=$(VIEWS_DIR) VIEW_CORNER=$* FINAL_DB=$(FINAL_DB) SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$*.spef \
	    $(BACKEND_RUN) $(SCRIPTS)/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	    || { grep -E $(BACKEND_FAILS) $(VIEWS_DIR)/views_$*.log | head -40; exit 1; }

# The constraints of each mode, as read, in one file a mode
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/inputs.sha
	BUILD_DIR=$(VIEWS_DIR) VIEW_MODE=$* FINAL_DB=$(FINAL_DB) \
	    $(BACKEND_RUN) $(SCRIPTS)/view_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 \
	    || { grep -E $(BACKEND_FAILS) $(VIEWS_DIR)/sdc_$*.log | head -40; exit 1; }

# The slow corner's session writes the router's abstract, whose obstructions
# fill the whole box; the hand-off copy follows the L and leaves TopMetal2 free
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN)_slow.lib $(FINAL_DEF) scripts/abstract_lef.py scripts/check_abstract.py
	python3 scripts/abstract_lef.py --lef $(VIEWS_DIR)/$(DESIGN)_box.lef --def $(FINAL_DEF) --out $@
	python3 scripts/check_abstract.py --lef $@ --def $(FINAL_DEF) || { rm -f $@; exit 1; }

views: $(VIEW_FILES)

# The abstract check, seen to fail on obstructions over the whole box
abstract-bad: $(VIEWS_DIR)/$(DESIGN).lef
	$(call expect_failure,abstract_box,python3 scripts/check_abstract.py --lef $< --def $(FINAL_DEF) --damage box,\
	    covers the notch|ABSTRACT CHECK FAIL)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

CONGESTION_PICTURE := $(ROUTED_DIR)/congestion.png
LAYOUT_PICTURE     := $(FINAL_DIR)/layout.png

$(CONGESTION_PICTURE): $(ROUTED_DIR)/global_route.def $(SCRIPTS)/congestion_picture.tcl
	DEF_FILE=$< ROUTE_SETTINGS=$(ROUTED_DIR)/route_settings.tcl IMAGE_FILE=$@ \
	    $(VIEW_RUN) $(SCRIPTS)/congestion_picture.tcl > $(ROUTED_DIR)/congestion_picture.log 2>&1
	@test -s $@

$(LAYOUT_PICTURE): $(FINAL_DEF) $(SCRIPTS)/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ $(VIEW_RUN) $(SCRIPTS)/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	@test -s $@

pictures: $(CONGESTION_PICTURE) $(LAYOUT_PICTURE)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Sign-off's own parallel jobs, a share of the cores for each outline, and
# the number of levels signed off at a time
SIGNOFF_JOBS     ?= 4
SIGNOFF_PARALLEL ?= 3
SIGNOFF_DIR := build/signoff/$(LEVEL)
SIGNOFF_LOG := build/signoff/$(LEVEL).log
SIGNOFF_PID := build/signoff/$(LEVEL).pid

# The whole sign-off and the project's own checks on one routed outline,
# rebuilt from the sources as far as they changed. SIGNOFF_ARGS=--record
# renews runs/signoff.csv once a change moves the figures, and
# SIGNOFF_ARGS=--release applies the release bars.
signoff-level: $(FINAL_DEF) $(FINAL_GDS) views
	$(SIGNOFF_TOOL) run $(SIGNOFF) --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) final-checks

# Every level, SIGNOFF_PARALLEL runs at a time. Each base is placed first,
# since its narrow outline starts from the base's scan netlist, and the
# patched copies are synthesized first. The levels start in the order
# given, so the metal fixes start after the runs that build the layouts
# they start from. SIGNOFF_LEVELS picks some of them; LEVEL on the command
# line picks one
SIGNOFF_LEVELS ?= $(LEVELS) $(BASE)_lp $(ECO_LEVELS) $(NARROW)_lp
LP_SIGNED      := $(filter $(LP_LEVELS),$(SIGNOFF_LEVELS))

ifeq ($(origin LEVEL),command line)
signoff: signoff-level
else
signoff:
	$(MAKE) --no-print-directory released-netlists
	$(MAKE) --no-print-directory LEVEL=$(BASE) place
	$(if $(LP_SIGNED),$(MAKE) --no-print-directory LEVEL=$(BASE)_lp place)
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(addprefix signoff-,$(SIGNOFF_LEVELS))
	$(if $(filter $(LEVELS),$(SIGNOFF_LEVELS)),$(MAKE) --no-print-directory compare-pins PINS_STAGE=final)
	$(if $(filter $(ECO_LEVELS),$(SIGNOFF_LEVELS)),$(MAKE) --no-print-directory compare-pins PINS_STAGE=final \
	    $(foreach level,$(ECO_LEVELS),$(if $(findstring $(NARROW),$(level)),PINS_NARROW,PINS_BASE)=$(level)))
	$(if $(LP_SIGNED),$(MAKE) --no-print-directory LEVEL=$(BASE) final)
	$(if $(LP_SIGNED),$(MAKE) --no-print-directory LEVEL=$(NARROW) final)
	$(if $(LP_SIGNED),$(MAKE) --no-print-directory compare-pins PINS_STAGE=final PINS_BASE=$(BASE) PINS_NARROW=$(BASE)_lp PINS_SAME=1)
	$(if $(LP_SIGNED),$(MAKE) --no-print-directory compare-pins PINS_STAGE=final PINS_BASE=$(NARROW) PINS_NARROW=$(NARROW)_lp PINS_SAME=1)
	$(MAKE) --no-print-directory released-netlists
endif

# The delivered levels' synthesized netlists, byte for byte as the synthesis
# of the mended RTL built them (sha256sum); the narrow outlines read the base's
RELEASED_NETLISTS := \
    16f003f7816b8ebbe9a5c38245eb544b9a6cc204a13e1efd28775c83e1377b2e build/$(BASE)/synth/$(DESIGN).v \
    f6af3d44ff8eb884eb2d28088d3211325f8b4a3d46e2dab1ff885d3c336890bb build/eco1/synth/$(DESIGN).v \
    5755feeb72dfc19bd40309cbabd4dcb85ad9fe9194516538aae89ef3e2acdd24 build/lp/synth/$(DESIGN).v

released-netlists:
	$(MAKE) --no-print-directory synth eco-synth lp-synth
	@printf '%s  %s\n' $(RELEASED_NETLISTS) | sha256sum --check --strict

$(addprefix signoff-,$(LEVELS) $(ECO_LEVELS) $(LP_LEVELS)): signoff-%:
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory LEVEL=$* signoff-level > build/signoff/$*.make.log 2>&1 \
	    || { tail -30 build/signoff/$*.make.log; exit 1; }
	@tail -5 build/signoff/$*.make.log

# The same run in the background while working, one at a time
signoff-background: $(FINAL_DEF) $(FINAL_GDS)
	@mkdir -p build/signoff
	@if [ -s $(SIGNOFF_PID) ] && kill -0 $$(cat $(SIGNOFF_PID)) 2>/dev/null; then \
	    echo "signoff: run $$(cat $(SIGNOFF_PID)) is still going, see $(SIGNOFF_LOG)"; exit 1; fi
	nohup $(SIGNOFF_TOOL) run $(SIGNOFF) --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOG) 2>&1 & \
	    echo $$! > $(SIGNOFF_PID)
	@echo "signoff: started $$(cat $(SIGNOFF_PID)), report in $(SIGNOFF_DIR)/report.json"

timing: $(FINAL_DEF)
	$(SIGNOFF_TOOL) run $(SIGNOFF) --only slack,electrical,clocks --out build/signoff/timing_$(LEVEL) -j $(SIGNOFF_JOBS)
