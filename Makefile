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
COMMON = flow/config.mk tools/tools.mk flow/load.tcl --value "$(TOOL_VERSIONS)" --value "$(THREADS)"
ODB    = $(BUILD)/$(1)/$(DESIGN).odb

# $(call stage,DIR,COMMAND): runs a stage in its folder and keeps its time
stage = mkdir -p $(1) && SECONDS=0 && STAGE_DIR=$(abspath $(1)) $(2); status=$$?; \
        echo $$SECONDS > $(1)/seconds.txt; exit $$status

.PHONY: all ci synth floorplan swap gpl stitch place grt timing check check-selftest \
        picture early runtimes clean FORCE
all: grt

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
          --start $(BUILD)/swap/$(DESIGN).def

check: $(call ODB,place)
	@$(CHECK) --def $(BUILD)/place/$(DESIGN).def

# The check must refuse a copy of the placed design that breaks the plan.
check-selftest: $(call ODB,place)
	@mkdir -p $(BUILD)/check
	@python3 flow/damage_def.py $(BUILD)/place/$(DESIGN).def $(BUILD)/check/damaged.def
	@if $(CHECK) --def $(BUILD)/check/damaged.def > $(BUILD)/check/damaged.txt; then \
	  echo "check-selftest: the damaged copy passed"; exit 1; \
	else \
	  grep -c "^FAIL" $(BUILD)/check/damaged.txt | sed 's/^/check-selftest: misses found: /'; \
	  python3 flow/damage_def.py --expect $(BUILD)/check/damaged.txt; \
	fi

picture: $(call ODB,place)
	@mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(BUILD)/place/$(DESIGN).def) \
	  PICTURE_FILE=$(abspath $(BUILD)/$(DESIGN).png) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(BUILD)/picture/log.txt 2>&1
	@echo "picture: $(BUILD)/$(DESIGN).png"

early: $(call ODB,place)
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff_early

runtimes:
	@for stage in synth floorplan swap gpl stitch place grt; do \
	  printf "%-10s %s s\n" $$stage "$$(cat $(BUILD)/$$stage/seconds.txt 2>/dev/null || echo -)"; \
	done

# clean-STAGE restarts the flow from that stage
clean-%:
	rm -rf $(BUILD)/$*

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan swap gpl stitch place grt check picture signoff_early) \
	  $(BUILD)/$(DESIGN).png

FORCE:
include flow/verify.mk
include flow/ci.mk
