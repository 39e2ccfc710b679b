# ============================================================================
# design.mk : a level's sources and SRAM models from its description
# ============================================================================

# LEVEL_DESIGN names the description. It is read once a make, when a recipe
# first needs it, into words such as files:rtl/x.sv and macros:M.
design_words     = $(eval design_words := $(design_read))$(design_words)
design_read      = $(if $(LEVEL_DESIGN),,$(error level $(LEVEL) has no design description; LEVEL_DESIGN=path names one))$\
                   $(if $(wildcard $(LEVEL_DESIGN)),,$(error design description $(LEVEL_DESIGN) of level $(LEVEL) is missing; make eco-src or lp-src writes the patched copies))$\
                   $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(*[f"files:{name}" for name in design.get("files", [])], *[f"bench:{name}" for name in design.get("bench", {}).get("files", [])], *[f"macros:{name}" for name in design.get("macros", [])])' $(LEVEL_DESIGN))

# $(1) entry: files, bench (its files) or macros
design_list      = $(or $(patsubst $(1):%,%,$(filter $(1):%,$(design_words))),$\
                        $(error design description $(LEVEL_DESIGN) cannot be read or has no $(1) listed))

# Packages ahead of the modules that import them, then in name order
packages_first   = $(strip $(filter %_pkg.sv,$(sort $(1))) $(filter-out %_pkg.sv,$(sort $(1))))
LEVEL_RTL        = $(call packages_first,$(call design_list,files))
LEVEL_BENCH      = $(call design_list,bench)

# The macros' models wrap a behavioural core that another file of the kit
# defines, found by the module that they instantiate
SRAM_MODEL_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CORE_INSTANCE   := s/^\s*(\w+)\s*\#\s*[(].*/\1/p
LEVEL_MACROS     = $(foreach macro,$(call design_list,macros),$(or $(wildcard $(SRAM_MODEL_DIR)/$(macro).v),$\
                       $(error macro $(macro) of $(LEVEL_DESIGN) has no simulation model $(SRAM_MODEL_DIR)/$(macro).v)))
LEVEL_CORES      = $(foreach core,$(shell sed -n -E '$(CORE_INSTANCE)' $(LEVEL_MACROS) | sort -u),$\
                       $(or $(shell grep -l -E '^\s*module\s+$(core)\b' $(SRAM_MODEL_DIR)/*.v),$\
                            $(error no model in $(SRAM_MODEL_DIR) defines $(core), which the SRAM models instantiate)))
