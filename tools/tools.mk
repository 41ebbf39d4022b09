# ============================================================================
# tools.mk : synthesis and place-and-route commands of the flow
# ============================================================================

SYNTH_SCRIPT  := tools/synth.tcl
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1) / $(shell laypnr --version 2>&1 | head -1)

# $(call synthesize,TOP,OUT_DIR,SDC,FILES)
synthesize = gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) $(THREADS) $(4) > $(2)/log.txt 2>&1

# $(call synthesis_summary,OUT_DIR): cells, area and slack of the run
synthesis_summary = grep -E "FLOW-040|FLOW-044" $(1)/log.txt || true

# $(call pnr,SCRIPT,LOG): one stage script, OpenROAD commands only
pnr = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# Hooks of laypnr's own commands: settings read with every stage, its own
# versions of the flow's tool steps, and the repair rounds of the ECO stage.
export PNR_SETTINGS := $(CURDIR)/tools/pnr_settings.tcl
export ECO_HOOK     := $(CURDIR)/tools/eco_repair.tcl
export PNR_PROCS    := $(CURDIR)/tools/pnr_procs.tcl
