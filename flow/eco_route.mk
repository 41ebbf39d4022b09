# ============================================================================
# eco_route.mk : metal-only ECO on the final database, to GDS
# ============================================================================

# The base is the final stage of the released layout: its database, DEF,
# merged GDS, fill parts and GDS.

ECO_DIR       ?= $(BUILD)/eco_patch
ECO_EDITS     ?= $(ECO_DIR)/edits.tsv
ECO_BASE_DIR  ?= $(BUILD)/final
ECO_BASE_ODB   = $(ECO_BASE_DIR)/$(DESIGN).odb
ECO_BASE_DEF   = $(ECO_BASE_DIR)/$(DESIGN).def
ECO_BASE_GDS   = $(ECO_BASE_DIR)/$(DESIGN).gds

# New wire stays on ECO_LAYERS, and the kept wire of the changed nets on
# ECO_HELD is left as it stands. Only ECO_MASKS may differ from the base.
ECO_LAYERS    ?= Metal2-Metal3
ECO_HELD      ?= Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
ECO_MASKS     ?= Via1 Metal2 Via2 Metal3
export ECO_PROCS := $(CURDIR)/tools/eco_procs.tcl

ECO_ODB = $(ECO_DIR)/final/$(DESIGN).odb
ECO_DEF = $(ECO_DIR)/final/$(DESIGN).def
ECO_GDS = $(ECO_DIR)/gds/$(DESIGN).gds

.PHONY: eco-route eco-nets eco-nets-selftest eco-timing eco-gds eco-density eco-masks eco-masks-selftest

eco-route: $(ECO_ODB)
eco-timing: $(ECO_DIR)/timing/done
eco-gds: $(ECO_GDS)

# ----------------------------------------------------------------------------
# Edits on the final database
# ----------------------------------------------------------------------------
$(ECO_DIR)/edit/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $(ECO_BASE_ODB) $(ECO_EDITS) flow/eco_edit.tcl $(COMMON)

$(ECO_DIR)/edit/$(DESIGN).def: $(ECO_DIR)/edit/inputs.sha
	@echo "== eco edit"
	@$(call stage,$(@D),STAGE_IN=$(abspath $(ECO_BASE_ODB)) ECO_EDITS=$(abspath $(ECO_EDITS)) \
	  $(call pnr,flow/eco_edit.tcl,$(@D)/log.txt))
	@grep "^eco: " $(@D)/log.txt

# ----------------------------------------------------------------------------
# Changed nets cut back to the wire that still serves
# ----------------------------------------------------------------------------
$(ECO_DIR)/trim/$(DESIGN).def: $(ECO_DIR)/edit/$(DESIGN).def flow/eco_trim.py
	@echo "== eco trim"
	@mkdir -p $(@D)
	@python3 flow/eco_trim.py --def $< --shapes $(ECO_DIR)/edit/shapes.tsv --held "$(ECO_HELD)" \
	  --route-layers "$(subst -, ,$(ECO_LAYERS))" --out $@ --legs $(@D)/legs.tsv --report $(@D)/trim.tsv

# ----------------------------------------------------------------------------
# Routing of the changed nets, every other net held
# ----------------------------------------------------------------------------
$(ECO_DIR)/route/$(DESIGN).def: $(ECO_DIR)/trim/$(DESIGN).def flow/eco_route.tcl tools/eco_procs.tcl
	@echo "== eco route"
	@$(call stage,$(@D),ECO_TRIMMED_DEF=$(abspath $<) ECO_CHANGES=$(abspath $(ECO_DIR)/edit/changes.tsv) \
	  ECO_LEGS=$(abspath $(ECO_DIR)/trim/legs.tsv) ECO_LAYERS=$(ECO_LAYERS) \
	  $(call pnr,flow/eco_route.tcl,$(@D)/log.txt))
	@grep "^eco: " $(@D)/log.txt

# ----------------------------------------------------------------------------
# Spliced DEF, its database, checks and hand-off files
# ----------------------------------------------------------------------------
$(ECO_ODB): $(ECO_DIR)/route/$(DESIGN).def flow/eco_splice.py flow/eco_import.tcl flow/eco_finish.tcl \
            flow/compare_nets.py
	@echo "== eco final"
	@mkdir -p $(@D)/import
	@python3 flow/eco_splice.py --edited $(ECO_DIR)/edit/$(DESIGN).def --trimmed $(ECO_DIR)/trim/$(DESIGN).def \
	  --routed $< --changes $(ECO_DIR)/edit/changes.tsv --legs $(ECO_DIR)/route/legs.tsv \
	  --starts $(ECO_DIR)/trim/legs.tsv \
	  --out $(@D)/import/$(DESIGN).def > $(@D)/splice.log
	@$(call stage,$(@D)/import,ECO_DEF=$(abspath $(@D)/import/$(DESIGN).def) \
	  ECO_DONT_TOUCH=$(abspath $(ECO_DIR)/edit/dont_touch.tsv) $(call pnr,flow/eco_import.tcl,$(@D)/import/log.txt))
	@$(call stage,$(@D),$(TREE) STAGE_IN=$(abspath $(@D)/import/$(DESIGN).odb) \
	  $(call pnr,flow/eco_finish.tcl,$(@D)/log.txt))
	@$(TREE) STAGE_IN=$(abspath $@) STAGE_DIR=$(abspath $(@D)) \
	  $(call pnr,flow/route_checks.tcl,$(@D)/route_checks.log)
	@grep "^eco: " $(@D)/log.txt
	@python3 flow/compare_nets.py --base $(ECO_BASE_DEF) --new $(ECO_DEF) \
	  --allow $(ECO_DIR)/edit/changes.tsv --report $(@D)/nets.tsv

# every net outside the edit list has the wiring of the base, line by line
eco-nets: $(ECO_ODB)
	@python3 flow/compare_nets.py --base $(ECO_BASE_DEF) --new $(ECO_DEF) \
	  --allow $(ECO_DIR)/edit/changes.tsv --report $(ECO_DIR)/final/nets.tsv

eco-nets-selftest: $(ECO_ODB)
	@mkdir -p $(ECO_DIR)/check
	@python3 flow/damage_nets.py $(ECO_DEF) $(ECO_DIR)/check/nets_damaged.def
	@if python3 flow/compare_nets.py --base $(ECO_BASE_DEF) --new $(ECO_DIR)/check/nets_damaged.def \
	    --allow $(ECO_DIR)/edit/changes.tsv --report $(ECO_DIR)/check/nets_damaged.tsv \
	    > $(ECO_DIR)/check/nets_damaged.txt; then \
	  echo "eco-nets-selftest: the damaged copy passed"; exit 1; \
	else \
	  grep "^FAIL" $(ECO_DIR)/check/nets_damaged.txt; \
	fi

# ----------------------------------------------------------------------------
# Timing of the base and the ECO, every mode and corner
# ----------------------------------------------------------------------------
# The slow and fast scenes of a layout take one session, the typical ones
# another.
ECO_TIMING = ECO_CHANGES=$(abspath $(ECO_DIR)/edit/changes.tsv) $(call pnr,flow/eco_timing.tcl,$(1)/log.txt)

$(ECO_DIR)/timing/done: $(ECO_ODB) flow/eco_timing.tcl flow/report_scenes.tcl
	@echo "== eco timing"
	@mkdir -p $(ECO_DIR)/timing/base/typ $(ECO_DIR)/timing/typ
	@$(call stage,$(ECO_DIR)/timing/base,$(TREE) STAGE_IN=$(abspath $(ECO_BASE_ODB)) \
	  $(call ECO_TIMING,$(ECO_DIR)/timing/base))
	@$(call stage,$(ECO_DIR)/timing/base/typ,ECO_CORNER=typ STAGE_IN=$(abspath $(ECO_BASE_ODB)) \
	  $(call ECO_TIMING,$(ECO_DIR)/timing/base/typ))
	@$(call stage,$(ECO_DIR)/timing,$(TREE) STAGE_IN=$(abspath $(ECO_ODB)) $(call ECO_TIMING,$(ECO_DIR)/timing))
	@$(call stage,$(ECO_DIR)/timing/typ,ECO_CORNER=typ STAGE_IN=$(abspath $(ECO_ODB)) \
	  $(call ECO_TIMING,$(ECO_DIR)/timing/typ))
	@python3 flow/eco_timing_table.py $(ECO_DIR)/timing/base $(ECO_DIR)/timing > $(ECO_DIR)/timing/compare.txt
	@grep -h "^eco: .*violations" $(ECO_DIR)/timing/base/log.txt $(ECO_DIR)/timing/log.txt
	@sed -n '1,/^$$/p' $(ECO_DIR)/timing/compare.txt
	@touch $@

# ----------------------------------------------------------------------------
# GDS: the ECO's DEF merged, the base fill kept but where new wire needs room
# ----------------------------------------------------------------------------
$(ECO_GDS): $(ECO_ODB) flow/merge_gds.py flow/eco_fill.py flow/join_gds.py
	@echo "== eco gds"
	@mkdir -p $(@D)
	@$(KLAYOUT) flow/merge_gds.py -rd def=$(ECO_DEF) -rd out=$(@D)/merged.gds -rd top=$(DESIGN) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map > $(@D)/merge.log 2>&1
	@$(KLAYOUT) flow/eco_fill.py -rd base=$(ECO_BASE_DIR)/merged.gds -rd new=$(@D)/merged.gds \
	  -rd fill_dir=$(ECO_BASE_DIR) -rd out_dir=$(@D) -rd top=$(DESIGN) -rd rules="$(FILL_RULES)" \
	  -rd density="$(DENSITY_RULES)" -rd window=$(DENSITY_WINDOW) -rd step=$(DENSITY_STEP) \
	  > $(@D)/fill.log 2>&1 || { cat $(@D)/fill.log; exit 1; }
	@grep "^eco_fill.py" $(@D)/fill.log
	@$(KLAYOUT) flow/join_gds.py -rd input=$(@D)/merged.gds -rd top=$(DESIGN) -rd out=$@ \
	  -rd parts="$(foreach rule,$(FILL_RULES),$(@D)/fill_$(firstword $(subst :, ,$(rule))).gds)" > $(@D)/join.log 2>&1

# density of every block layer, as check-density judges the final GDS
eco-density: $(ECO_GDS)
	@$(DENSITY) -rd gds=$(ECO_GDS) -rd report=$(ECO_DIR)/gds/density.txt > $(ECO_DIR)/gds/density.log 2>&1 \
	  || { cat $(ECO_DIR)/gds/density.txt; exit 1; }
	@cat $(ECO_DIR)/gds/density.txt

# ----------------------------------------------------------------------------
# Masks of the ECO against the base
# ----------------------------------------------------------------------------
COMPARE_MASKS = $(KLAYOUT) flow/compare_masks.py -rd top=$(DESIGN) -rd map=$(PLATFORM_DIR)/sg13g2.map \
                  -rd allow="$(ECO_MASKS)"

eco-masks: $(ECO_GDS)
	@$(COMPARE_MASKS) -rd base=$(ECO_BASE_GDS) -rd new=$(ECO_GDS) -rd report=$(ECO_DIR)/gds/masks.tsv \
	  > $(ECO_DIR)/gds/masks.log 2>&1 || { cat $(ECO_DIR)/gds/masks.log; exit 1; }
	@cat $(ECO_DIR)/gds/masks.log

# The comparison must refuse a copy of the ECO's GDS with one shape more
# on Metal5, which the ECO may not change.
eco-masks-selftest: $(ECO_GDS)
	@mkdir -p $(ECO_DIR)/check
	@$(KLAYOUT) flow/damage_masks.py -rd input=$(ECO_GDS) -rd out=$(ECO_DIR)/check/masks_damaged.gds \
	  -rd top=$(DESIGN) -rd layer=67/0
	@if $(COMPARE_MASKS) -rd base=$(ECO_BASE_GDS) -rd new=$(ECO_DIR)/check/masks_damaged.gds \
	    -rd report=$(ECO_DIR)/check/masks_damaged.tsv > $(ECO_DIR)/check/masks_damaged.log 2>&1; then \
	  echo "eco-masks-selftest: the damaged copy passed"; exit 1; \
	elif grep -q "^FAIL Metal5 67/0" $(ECO_DIR)/check/masks_damaged.log; then \
	  echo "eco-masks-selftest: the planted Metal5 shape was found"; \
	else \
	  echo "eco-masks-selftest: the comparison failed, but not on Metal5"; \
	  cat $(ECO_DIR)/check/masks_damaged.log; exit 1; \
	fi
