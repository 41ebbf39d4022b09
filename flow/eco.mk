# ============================================================================
# eco.mk : release 1.2, a metal-only change on release 1.1's layout
# ============================================================================

# Release 1.1's sources, constraints and flow stay as they are, so that the
# stages above rebuild its final database. The change comes as patches in
# eco/, applied to a copy; its layout is that database with spare cells
# wired in metal.
ECO_DIR      := $(BUILD)/metal_eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/rtl.patch eco/bench.patch eco/constraints.patch
ECO_COPIED   := rtl tb model tests constraints
ECO_SOURCES  := design.json $(shell git ls-files $(ECO_COPIED))
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(shell python3 flow/design_files.py design.json files))
ECO_SDC      := $(ECO_SRC)/$(firstword $(SDC))
ECO_NETLIST  := $(ECO_DIR)/synth/$(DESIGN).v
ECO_VIEWS    := $(ECO_DIR)/views

.PHONY: eco-sources eco-synth eco-views picture-eco

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
eco-sources: $(ECO_SRC)/design.json

$(ECO_SRC)/inputs.sha: FORCE
	@$(STAMP) $(ECO_PATCHES) $(ECO_SOURCES) flow/eco_design.py

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	@echo "== eco sources"
	@cd $(ECO_SRC) && rm -rf $(ECO_COPIED)
	@tar -c $(ECO_SOURCES) | tar -x -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@python3 flow/eco_design.py design.json $(ECO_SRC) --out $@

# ----------------------------------------------------------------------------
# Synthesis of the changed RTL
# ----------------------------------------------------------------------------
eco-synth: $(ECO_NETLIST)

$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/design.json FORCE
	@$(STAMP) $(ECO_SRC)/design.json $(ECO_RTL) $(ECO_SDC) $(SYNTH_SCRIPT) $(COMMON)

$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.sha
	@echo "== eco synth"
	@$(call stage,$(@D),$(call synthesize,$(DESIGN),$(@D),$(abspath $(ECO_SDC)),$(ECO_RTL)))
	@$(call synthesis_summary,$(@D))

# ----------------------------------------------------------------------------
# Patch on the spare cells, its routing and GDS
# ----------------------------------------------------------------------------
include flow/eco_patch.mk
ECO_EDITS := $(PATCH_DIR)/edits.tsv
include flow/eco_route.mk
$(ECO_DIR)/edit/inputs.sha: $(ECO_EDITS)

# ----------------------------------------------------------------------------
# Hand-off views of the changed layout
# ----------------------------------------------------------------------------
eco-views: $(ECO_VIEWS)/done

$(ECO_VIEWS)/inputs.sha: $(ECO_GDS) FORCE
	@$(STAMP) $(ECO_ODB) $(ECO_DEF) $(ECO_GDS) $(ECO_SDC) flow/views.tcl flow/views_extract.tcl \
	  flow/timing_model.tcl flow/scale_spef.py flow/model_liberty.py flow/liberty_groups.py $(COMMON)

$(ECO_VIEWS)/done: $(ECO_VIEWS)/inputs.sha
	@echo "== eco views"
	@export SDC_FILE=$(abspath $(ECO_SDC)) && $(call write_views,$(ECO_ODB),$(ECO_DEF),$(ECO_GDS),$(@D))
	@ls $(@D) | grep -v -E "log|sha|seconds|done"

# ----------------------------------------------------------------------------
# Checks of the changed layout
# ----------------------------------------------------------------------------
# The project's own checks, run by make on these layout files, views,
# sources and folders.
ECO_CHECK_VARS = LAYOUT_DEF=$(ECO_DEF) LAYOUT_GDS=$(ECO_GDS) LAYOUT_ODB=$(ECO_ODB) LAYOUT_VIEWS=$(ECO_VIEWS) \
  SDC_FILE=$(abspath $(ECO_SDC)) RTL="$(ECO_RTL)" RESET_NETLIST=$(ECO_NETLIST) \
  CHECK_DIR=$(ECO_DIR)/check VERIFY=$(ECO_DIR)/verify MODELS_CHECK_DIR=$(ECO_DIR)/models_check \
  VIEWS_CHECK_DIR=$(ECO_DIR)/views_check

# ----------------------------------------------------------------------------
# Picture of the rerouted nets
# ----------------------------------------------------------------------------
ECO_PICTURE_NETS = $(shell awk -F'\t' 'NR > 1 && $$4 != "" && $$4 !~ /^spare_/ { print $$4 }' $(ECO_EDITS) | sort -u)

picture-eco: $(ECO_GDS)
	@mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(ECO_DEF)) PICTURE_FILE=$(abspath $(BUILD)/$(DESIGN)_eco.png) \
	  PICTURE_NETS="$(ECO_PICTURE_NETS)" \
	  openroad -gui -no_init -no_splash -threads $(THREADS) flow/eco_picture.tcl > $(BUILD)/picture/eco.log 2>&1
	@echo "picture: $(BUILD)/$(DESIGN)_eco.png"
