# ============================================================================
# tools.mk : tool commands, versions and thread counts
# ============================================================================

SYNTH_TOOL    := gatesyn
PNR_TOOL      := laypnr
EQUIV_TOOL    := eqcheck
VIEW_TOOL     := openroad
SIGNOFF_TOOL  := signoff

SYNTH_THREADS := 8
PNR_THREADS   := 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
# The summary line of a synthesis log: cells, registers, area and the clock
SYNTH_SUMMARY  = grep -E 'FLOW-040'

# The low-power netlist: the same synthesis with inferred clock gates, whose
# summary also counts the gates and the bits behind them
SYNTH_LP_SCRIPT  := tools/synth_lp.tcl
SYNTH_LP_GATING  := tools/gating.tcl
SYNTH_LP_RUN      = $(SYNTH_TOOL) $(SYNTH_LP_SCRIPT)
SYNTH_LP_SUMMARY  = grep -E 'FLOW-040|SEQ-011'

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The router takes OpenROAD's command line and Tcl, and writes a database
# that OpenROAD cannot read: stages hand DEF to other tools
PNR_RUN        = $(PNR_TOOL) -no_init -threads $(PNR_THREADS) -exit
VIEW_RUN       = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -threads 2 -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_RUN      = tools/eqcheck/run.sh
EQUIV_FILES   := tools/eqcheck/run.sh tools/eqcheck/job.yaml tools/eqcheck/job_lp.yaml
# The gated netlist's job reads the gates as enables, by the hints of its
# synthesis
EQUIV_LP_JOB  := tools/eqcheck/job_lp.yaml

# Fingerprint of the tools, so that a new version reruns every stage
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)
