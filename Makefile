# ============================================================================
# Makefile : Tenonel-SMC flow from RTL to the global-route check
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/config.mk
include tools/tools.mk

BUILD         := build
export FLOW_DIR := $(CURDIR)/flow
RTL           := $(shell python3 flow/design_files.py design.json files)
SDC           := $(shell python3 flow/design_files.py design.json sdc)
export SDC_FILE := $(CURDIR)/$(firstword $(SDC))
export NETLIST  := $(CURDIR)/$(BUILD)/synth/$(DESIGN).v

STAMP  = python3 flow/stamp.py $@
COMMON = flow/config.mk tools/tools.mk tools/pnr_settings.tcl tools/pnr_procs.tcl flow/load.tcl \
         flow/procs.tcl --value "$(TOOL_VERSIONS)" --value "$(THREADS)"
ODB    = $(BUILD)/$(1)/$(DESIGN).odb

# $(call stage,DIR,COMMAND): runs a stage in its folder and keeps its time
stage = mkdir -p $(1) && SECONDS=0 && STAGE_DIR=$(abspath $(1)) $(2); status=$$?; \
        echo $$SECONDS > $(1)/seconds.txt; exit $$status

.PHONY: all ci synth floorplan swap gpl stitch place grt spares cts decap groute droute eco final views \
        check-clock check-clock-selftest check-cells check-cells-selftest check-density \
        check-density-selftest check-final check-final-selftest checks checks-selftest ci-route picture-final \
        timing check check-selftest \
        picture congestion early runtimes clean FORCE
all: views

# the flow, its checks and the early sign-off, as CI runs them
ci: grt timing check check-selftest early

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(NETLIST)

$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) design.json $(RTL) $(SDC) $(SYNTH_SCRIPT) $(COMMON)

$(NETLIST): $(BUILD)/synth/inputs.sha
	@echo "== synth"
	@$(call stage,$(@D),$(call synthesize,$(DESIGN),$(@D),$(SDC_FILE),$(RTL)))
	@$(call synthesis_summary,$(@D))

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, pins, power grid
# ----------------------------------------------------------------------------
floorplan: $(call ODB,floorplan)

$(BUILD)/floorplan/inputs.sha: $(NETLIST) FORCE
	@$(STAMP) $(NETLIST) $(SDC) flow/floorplan.tcl flow/floorplan.py flow/pdn.tcl flow/domains.tcl $(COMMON)

$(call ODB,floorplan): $(BUILD)/floorplan/inputs.sha
	@echo "== floorplan"
	@$(call stage,$(@D),$(call pnr,flow/floorplan.tcl,$(@D)/log.txt))

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------
swap: $(call ODB,swap)

$(BUILD)/swap/inputs.sha: $(call ODB,floorplan) FORCE
	@$(STAMP) $(call ODB,floorplan) $(SDC) flow/scan_swap.tcl flow/domains.tcl $(COMMON)

$(call ODB,swap): $(BUILD)/swap/inputs.sha
	@echo "== swap"
	@$(call stage,$(@D),STAGE_IN=$(abspath $(call ODB,floorplan)) $(call pnr,flow/scan_swap.tcl,$(@D)/log.txt))

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
gpl: $(call ODB,gpl)

$(BUILD)/gpl/inputs.sha: $(call ODB,swap) FORCE
	@$(STAMP) $(call ODB,swap) $(SDC) flow/global_place.tcl $(COMMON)

$(call ODB,gpl): $(BUILD)/gpl/inputs.sha
	@echo "== gpl"
	@$(call stage,$(@D),STAGE_IN=$(abspath $(call ODB,swap)) $(call pnr,flow/global_place.tcl,$(@D)/log.txt))

# ----------------------------------------------------------------------------
# Scan stitch by location
# ----------------------------------------------------------------------------
stitch: $(call ODB,stitch)

$(BUILD)/stitch/inputs.sha: $(call ODB,gpl) FORCE
	@$(STAMP) $(call ODB,gpl) $(SDC) flow/scan_stitch.tcl flow/scan_chains.py flow/domains.tcl $(COMMON)

$(call ODB,stitch): $(BUILD)/stitch/inputs.sha
	@echo "== stitch"
	@$(call stage,$(@D),STAGE_IN=$(abspath $(call ODB,gpl)) $(call pnr,flow/scan_stitch.tcl,$(@D)/log.txt))

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
place: $(call ODB,place)

$(BUILD)/place/inputs.sha: $(call ODB,stitch) FORCE
	@$(STAMP) $(call ODB,stitch) $(SDC) flow/detail_place.tcl $(COMMON) --value "$(PLACE_REPAIR_TIMING)"

$(call ODB,place): $(BUILD)/place/inputs.sha
	@echo "== place"
	@$(call stage,$(@D),STAGE_IN=$(abspath $(call ODB,stitch)) $(call pnr,flow/detail_place.tcl,$(@D)/log.txt))

# ----------------------------------------------------------------------------
# Global-route check
# ----------------------------------------------------------------------------
grt: $(call ODB,grt)

$(BUILD)/grt/inputs.sha: $(call ODB,place) FORCE
	@$(STAMP) $(call ODB,place) $(SDC) flow/global_route.tcl $(COMMON)

$(call ODB,grt): $(BUILD)/grt/inputs.sha
	@echo "== grt"
	@$(call stage,$(@D),STAGE_IN=$(abspath $(call ODB,place)) $(call pnr,flow/global_route.tcl,$(@D)/log.txt))
	@python3 flow/route_summary.py $(@D)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Stages from here on time every mode at the slow and the fast corner.
SCENES = STAGE_SCENES=1
TREE   = STAGE_SCENES=1 CLOCK_TREE_BUILT=1

spares: $(call ODB,spares)

$(BUILD)/spares/inputs.sha: $(call ODB,place) FORCE
	@$(STAMP) $(call ODB,place) $(SDC) flow/spare_cells.tcl flow/report_scenes.tcl $(COMMON)

$(call ODB,spares): $(BUILD)/spares/inputs.sha
	@echo "== spares"
	@$(call stage,$(@D),$(SCENES) STAGE_IN=$(abspath $(call ODB,place)) $(call pnr,flow/spare_cells.tcl,$(@D)/log.txt))
	@grep -E "^spares: .* ties" $(@D)/log.txt

# ----------------------------------------------------------------------------
# Clock trees, port budgets on the tree, timing repair
# ----------------------------------------------------------------------------
cts: $(call ODB,cts)

$(BUILD)/cts/inputs.sha: $(call ODB,spares) FORCE
	@$(STAMP) $(call ODB,spares) $(SDC) flow/clock_tree.tcl flow/report_scenes.tcl $(COMMON)

$(call ODB,cts): $(BUILD)/cts/inputs.sha
	@echo "== cts"
	@$(call stage,$(@D),$(SCENES) STAGE_IN=$(abspath $(call ODB,spares)) $(call pnr,flow/clock_tree.tcl,$(@D)/log.txt))
	@grep -E "^(clk_axi balance|timing func)" $(@D)/log.txt

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------
decap: $(call ODB,decap)

$(BUILD)/decap/inputs.sha: $(call ODB,cts) FORCE
	@$(STAMP) $(call ODB,cts) $(SDC) flow/decap.tcl $(COMMON)

$(call ODB,decap): $(BUILD)/decap/inputs.sha
	@echo "== decap"
	@$(call stage,$(@D),$(TREE) STAGE_IN=$(abspath $(call ODB,cts)) $(call pnr,flow/decap.tcl,$(@D)/log.txt))
	@grep -E "^decap: " $(@D)/log.txt

# ----------------------------------------------------------------------------
# Global routing, repair on the routes, antennas
# ----------------------------------------------------------------------------
groute: $(call ODB,groute)

$(BUILD)/groute/inputs.sha: $(call ODB,decap) FORCE
	@$(STAMP) $(call ODB,decap) $(SDC) flow/groute.tcl flow/report_scenes.tcl $(COMMON)

$(call ODB,groute): $(BUILD)/groute/inputs.sha
	@echo "== groute"
	@$(call stage,$(@D),$(TREE) STAGE_IN=$(abspath $(call ODB,decap)) $(call pnr,flow/groute.tcl,$(@D)/log.txt))
	@python3 flow/route_summary.py $(@D)

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
droute: $(call ODB,droute)

$(BUILD)/droute/inputs.sha: $(call ODB,groute) FORCE
	@$(STAMP) $(call ODB,groute) $(SDC) flow/droute.tcl flow/report_scenes.tcl $(COMMON)

$(call ODB,droute): $(BUILD)/droute/inputs.sha
	@echo "== droute"
	@$(call stage,$(@D),$(TREE) STAGE_IN=$(abspath $(call ODB,groute)) $(call pnr,flow/droute.tcl,$(@D)/log.txt))
	@python3 flow/drc_summary.py $(@D)

# ----------------------------------------------------------------------------
# ECO on the routed design
# ----------------------------------------------------------------------------
eco: $(call ODB,eco)

$(BUILD)/eco/inputs.sha: $(call ODB,droute) FORCE
	@$(STAMP) $(call ODB,droute) $(SDC) flow/eco.tcl $(ECO_HOOK) flow/report_scenes.tcl $(COMMON)

$(call ODB,eco): $(BUILD)/eco/inputs.sha
	@echo "== eco"
	@$(call stage,$(@D),$(TREE) STAGE_IN=$(abspath $(call ODB,droute)) $(call pnr,flow/eco.tcl,$(@D)/log.txt))
	@grep -E "^eco: (setup|round)" $(@D)/log.txt
	@python3 flow/drc_summary.py $(@D)

# ----------------------------------------------------------------------------
# Final database, GDS merge and metal fill
# ----------------------------------------------------------------------------
FINAL_DEF := $(BUILD)/final/$(DESIGN).def
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds
# the layout that the checks read
LAYOUT_DEF ?= $(FINAL_DEF)
LAYOUT_GDS ?= $(FINAL_GDS)
LAYOUT_ODB ?= $(call ODB,eco)
KLAYOUT    = klayout -zz -r
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
             $(foreach macro,$(MACROS),$(call macro_view,gds,$(macro).gds))

final: $(FINAL_GDS)

$(BUILD)/final/inputs.sha: $(call ODB,eco) FORCE
	@$(STAMP) $(call ODB,eco) $(SDC) flow/finish.tcl flow/merge_gds.py flow/fill_gds.py flow/join_gds.py $(COMMON)

$(FINAL_GDS): $(BUILD)/final/inputs.sha
	@echo "== final"
	@$(call stage,$(@D),$(TREE) STAGE_IN=$(abspath $(call ODB,eco)) $(call pnr,flow/finish.tcl,$(@D)/log.txt) && \
	  $(KLAYOUT) flow/merge_gds.py -rd def=$(FINAL_DEF) -rd out=$(@D)/merged.gds -rd top=$(DESIGN) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map > $(@D)/merge.log 2>&1 && \
	  for rule in $(FILL_RULES); do \
	    layer=$${rule%%:*}; \
	    $(KLAYOUT) flow/fill_gds.py -rd input=$(@D)/merged.gds -rd out=$(@D)/fill_$$layer.gds -rd top=$(DESIGN) \
	      -rd rule=$$rule -rd macros="$(MACROS)" -rd margin=$(FILL_MARGIN) > $(@D)/fill_$$layer.log 2>&1 & \
	  done; \
	  status=0; for job in $$(jobs -p); do wait $$job || status=1; done; [ $$status = 0 ] && \
	  $(KLAYOUT) flow/join_gds.py -rd input=$(@D)/merged.gds -rd top=$(DESIGN) -rd out=$@ \
	    -rd parts="$(foreach rule,$(FILL_RULES),$(@D)/fill_$(firstword $(subst :, ,$(rule))).gds)" > $(@D)/join.log 2>&1)
	@grep -h "fill_gds.py" $(@D)/fill_*.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each corner's timing models are written in sessions of their own, one a
# mode, from constraints without the set_driving_cell lines. The parasitics
# come from the open extractor that sign-off runs, on the final DEF: the
# router's own extraction reads 4% more capacitance than sign-off's, and
# scaled to the slow corner its model put clk_core at 6.340 ns against
# sign-off's 6.219 ns.
VIEWS_DIR     := $(BUILD)/views
# the views that the checks read
LAYOUT_VIEWS  ?= $(VIEWS_DIR)
MODEL_MODES   := func shift
MODEL_CORNERS := slow typ fast
MODEL_RESETS  := rst_core_n rst_axi_n

views: $(VIEWS_DIR)/done

$(VIEWS_DIR)/inputs.sha: $(FINAL_GDS) FORCE
	@$(STAMP) $(call ODB,final) $(FINAL_DEF) $(FINAL_GDS) $(SDC) flow/views.tcl flow/views_extract.tcl \
	  flow/timing_model.tcl flow/scale_spef.py flow/model_liberty.py flow/liberty_groups.py $(COMMON)

# $(call write_views,ODB,DEF,GDS,DIR): netlist, abstract, constraints,
# parasitics and timing models of a finished layout
write_views = rm -f $(4)/*.lib && \
  $(call stage,$(4),$(TREE) STAGE_IN=$(abspath $(1)) $(call pnr,flow/views.tcl,$(4)/log.txt) && \
  STAGE_DIR=$(abspath $(4)) VIEW_DEF=$(abspath $(2)) \
    openroad -exit -no_init -threads $(THREADS) -log $(4)/extract.log flow/views_extract.tcl > /dev/null && \
  python3 flow/scale_spef.py $(4)/$(DESIGN).typ.spef $(4)/$(DESIGN).slow.spef $(CAP_SCALE_SLOW) && \
  python3 flow/scale_spef.py $(4)/$(DESIGN).typ.spef $(4)/$(DESIGN).fast.spef $(CAP_SCALE_FAST) && \
  for corner in $(MODEL_CORNERS); do \
    for mode in $(MODEL_MODES); do \
      VIEW_CORNER=$$corner VIEW_MODE=$$mode MODEL_RESETS="$(MODEL_RESETS)" STAGE_IN=$(abspath $(1)) \
        STAGE_DIR=$(abspath $(4)) $(call pnr,flow/timing_model.tcl,$(4)/model_$${mode}_$$corner.log) || exit 1; \
    done; \
    for mode in $(MODEL_MODES); do \
      resets=; [ $$mode = func ] && resets="--reset-insertion $(4)/work/reset_insertion.$$corner.tsv"; \
      python3 flow/model_liberty.py --design $(DESIGN) --def $(2) --power $(4)/work/power.$$corner.rpt \
        --raw $(4)/work/$(DESIGN).$$mode.$$corner.lib --out $(4)/$(DESIGN).$$mode.$$corner.lib $$resets || exit 1; \
    done; \
  done && cp $(3) $(4)/ && touch $(4)/done)

$(VIEWS_DIR)/done: $(VIEWS_DIR)/inputs.sha
	@echo "== views"
	@$(call write_views,$(call ODB,final),$(FINAL_DEF),$(FINAL_GDS),$(@D))
	@ls $(@D) | grep -v -E "log|sha|seconds|done"

include flow/views_check.mk
include flow/models.mk

# ----------------------------------------------------------------------------
# Reports and checks on the placed design
# ----------------------------------------------------------------------------
TIMING_DIR := $(BUILD)/place/timing

timing: $(call ODB,place)
	@mkdir -p $(TIMING_DIR)
	@for mode in $(REPORT_MODES); do \
	  REPORT_MODE=$$mode STAGE_DIR=$(abspath $(TIMING_DIR)) STAGE_IN=$(abspath $(call ODB,place)) \
	    $(call pnr,flow/report_timing.tcl,$(TIMING_DIR)/$$mode.log) || exit 1; \
	  tail -n 1 $(TIMING_DIR)/$$mode.tsv; \
	done

CHECK = python3 flow/check_layout.py --plan $(BUILD)/floorplan/plan.json \
          --start $(BUILD)/swap/$(DESIGN).def --pending signoff/pending

check: $(call ODB,place)
	@$(CHECK) --def $(BUILD)/place/$(DESIGN).def

# $(call check_damaged,DEF,COPY): the check must refuse a copy of the
# design that breaks the plan
check_damaged = mkdir -p $(dir $(2)) && python3 flow/damage_def.py $(1) $(2).def && \
  if $(CHECK) --def $(2).def > $(2).txt; then \
    echo "check-selftest: the damaged copy passed"; exit 1; \
  else \
    grep -c "^FAIL" $(2).txt | sed 's/^/check-selftest: misses found: /'; \
    python3 flow/damage_def.py --expect $(2).txt; \
  fi

check-selftest: $(call ODB,place)
	@$(call check_damaged,$(BUILD)/place/$(DESIGN).def,$(BUILD)/check/damaged)

# ----------------------------------------------------------------------------
# Checks on the routed and filled design
# ----------------------------------------------------------------------------
CHECK_DIR := $(BUILD)/check

# insertion delay, skew and clk_axi balance on extracted wires
check-clock: $(LAYOUT_ODB)
	@mkdir -p $(CHECK_DIR)
	@$(TREE) PARASITICS=extract STAGE_IN=$(abspath $(LAYOUT_ODB)) STAGE_DIR=$(abspath $(CHECK_DIR)) \
	  $(call pnr,flow/check_clock.tcl,$(CHECK_DIR)/clock.log) || { cat $(CHECK_DIR)/check_clock.txt; exit 1; }
	@cat $(CHECK_DIR)/check_clock.txt

# The check must refuse a copy with a string of delay cells ahead of one
# register's clock pin.
check-clock-selftest: $(LAYOUT_ODB)
	@mkdir -p $(CHECK_DIR)/clock_damaged
	@$(TREE) STAGE_IN=$(abspath $(LAYOUT_ODB)) DAMAGED_DB=$(abspath $(CHECK_DIR))/clock_damaged.odb \
	  $(call pnr,flow/damage_clock.tcl,$(CHECK_DIR)/clock_damage.log)
	@if $(TREE) PARASITICS=placement STAGE_IN=$(abspath $(CHECK_DIR))/clock_damaged.odb \
	    STAGE_DIR=$(abspath $(CHECK_DIR))/clock_damaged \
	    $(call pnr,flow/check_clock.tcl,$(CHECK_DIR)/clock_damaged.log); then \
	  echo "check-clock-selftest: the damaged copy passed"; exit 1; \
	elif grep -q "^FAIL insertion clk_core" $(CHECK_DIR)/clock_damaged/check_clock.txt; then \
	  echo "check-clock-selftest: the planted late clock pin was found"; \
	else \
	  echo "check-clock-selftest: the check failed, but not on insertion"; exit 1; \
	fi

# decap share and spread, spare count, groups and reach
check-cells: $(LAYOUT_GDS)
	@python3 flow/check_cells.py --def $(LAYOUT_DEF)

check-cells-selftest: $(LAYOUT_GDS)
	@mkdir -p $(CHECK_DIR)
	@python3 flow/damage_cells.py $(LAYOUT_DEF) $(CHECK_DIR)/cells_damaged.def $(DECAP_PREFIX) $(SPARE_PREFIX)
	@if python3 flow/check_cells.py --def $(CHECK_DIR)/cells_damaged.def > $(CHECK_DIR)/cells_damaged.txt; then \
	  echo "check-cells-selftest: the damaged copy passed"; exit 1; \
	else \
	  python3 flow/damage_cells.py --expect $(CHECK_DIR)/cells_damaged.txt; \
	fi

# density of every block layer, fill width and space, slits in wide
# plates and an empty TopMetal2 on the final GDS
DENSITY = $(KLAYOUT) flow/check_density.py -rd top=$(DESIGN) -rd rules="$(DENSITY_RULES)" \
            -rd window=$(DENSITY_WINDOW) -rd step=$(DENSITY_STEP) -rd empty="$(EMPTY_LAYERS)" \
            -rd fill="$(FILL_CHECKS)" -rd slits="$(DENSITY_SLITS)" -rd plate=$(DENSITY_PLATE) \
            -rd slit_share=$(DENSITY_SLIT_MIN)
DENSITY_FAULTS = "Metal3 global" "Metal2 fill" "TopMetal2 empty" "Activ global" "Activ windows:.*highest at" \
                 "GatPoly global" "Metal4 slits" "LBE global"

check-density: $(LAYOUT_GDS)
	@mkdir -p $(CHECK_DIR)
	@$(DENSITY) -rd gds=$(LAYOUT_GDS) -rd report=$(CHECK_DIR)/density.txt > $(CHECK_DIR)/density.log 2>&1 \
	  || { cat $(CHECK_DIR)/density.txt; exit 1; }
	@cat $(CHECK_DIR)/density.txt

check-density-selftest: $(LAYOUT_GDS)
	@mkdir -p $(CHECK_DIR)
	@$(KLAYOUT) flow/damage_gds.py -rd input=$(LAYOUT_GDS) -rd out=$(CHECK_DIR)/density_damaged.gds -rd top=$(DESIGN)
	@rm -f $(CHECK_DIR)/density_damaged.txt; \
	$(DENSITY) -rd gds=$(CHECK_DIR)/density_damaged.gds -rd report=$(CHECK_DIR)/density_damaged.txt \
	  > $(CHECK_DIR)/density_damaged.log 2>&1; status=$$?; \
	if [ $$status != 1 ]; then \
	  echo "check-density-selftest: the check of the damaged copy exited with $$status, not 1"; \
	  cat $(CHECK_DIR)/density_damaged.log; exit 1; \
	fi; \
	for fault in $(DENSITY_FAULTS); do \
	  grep -q "^FAIL $$fault" $(CHECK_DIR)/density_damaged.txt || \
	    { echo "check-density-selftest: the planted fault $$fault passed"; cat $(CHECK_DIR)/density_damaged.txt; exit 1; }; \
	done; \
	echo "check-density-selftest: the missing Metal3 fill, the fill sliver, the TopMetal2 shape, the missing Activ," \
	  "the crowded Activ window, the missing GatPoly, the plate without slits and the LBE opening were found"

# the floorplan and scan targets held on the final DEF
check-final: $(LAYOUT_GDS)
	@$(CHECK) --def $(LAYOUT_DEF)

check-final-selftest: $(LAYOUT_GDS)
	@$(call check_damaged,$(LAYOUT_DEF),$(CHECK_DIR)/final_damaged)

checks: check-clock check-cells check-density check-final check-views
checks-selftest: check-clock-selftest check-cells-selftest check-density-selftest check-final-selftest \
                 check-views-selftest

# ----------------------------------------------------------------------------
# CI through detailed routing
# ----------------------------------------------------------------------------
# The routed design, after the ECO stage has taken up the router's last
# markers and antennas, fails on an unconstrained endpoint, a constraint
# that matches nothing, a loose macro, an open supply pin, an unrouted net,
# a router violation or negative slack, unless signoff/pending lists its
# key (route:ITEM).
ci-route: $(call ODB,eco)
	@$(TREE) STAGE_IN=$(abspath $(call ODB,eco)) STAGE_DIR=$(abspath $(BUILD)/eco) \
	  $(call pnr,flow/route_checks.tcl,$(BUILD)/eco/route_checks.log)
	@python3 flow/ci_route.py --stage $(BUILD)/eco --pending signoff/pending

picture: $(call ODB,place)
	@mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(BUILD)/place/$(DESIGN).def) \
	  PICTURE_FILE=$(abspath $(BUILD)/$(DESIGN).png) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(BUILD)/picture/log.txt 2>&1
	@echo "picture: $(BUILD)/$(DESIGN).png"

picture-final: $(LAYOUT_GDS)
	@mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(LAYOUT_DEF)) \
	  PICTURE_FILE=$(abspath $(BUILD)/$(DESIGN)_final.png) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(BUILD)/picture/final.log 2>&1
	@echo "picture: $(BUILD)/$(DESIGN)_final.png"

# Routing congestion of the placed design around the rake's tap selectors
CONGESTION_DIR := $(BUILD)/congestion
congestion: $(call ODB,place)
	@mkdir -p $(CONGESTION_DIR)
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(abspath $(BUILD)/place/$(DESIGN).def) \
	  CONGESTION_CSV=$(abspath $(CONGESTION_DIR)/routing.csv) \
	  openroad -gui -no_init -no_splash -threads $(THREADS) flow/congestion.tcl > $(CONGESTION_DIR)/log.txt 2>&1
	@python3 flow/congestion_map.py $(CONGESTION_DIR)/routing.csv $(BUILD)/place/$(DESIGN).def \
	  $(CONGESTION_DIR)/congestion.txt $(CONGESTION_DIR)/congestion.png $(MACRO_LEFS)

early: $(call ODB,place)
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff_early

runtimes:
	@for stage in synth floorplan swap gpl stitch place grt spares cts decap groute droute eco final views; do \
	  printf "%-10s %s s\n" $$stage "$$(cat $(BUILD)/$$stage/seconds.txt 2>/dev/null || echo -)"; \
	done

# clean-STAGE restarts the flow from that stage
clean-%:
	rm -rf $(BUILD)/$*

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan swap gpl stitch place grt check picture signoff_early \
	  spares cts decap groute droute eco final views) $(BUILD)/$(DESIGN).png

FORCE:
include flow/verify.mk
include flow/mbist_faults.mk
include flow/ci.mk
include flow/signoff.mk
include flow/correlate.mk
include flow/mutants.mk
include flow/em.mk
