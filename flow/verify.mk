# ============================================================================
# verify.mk : equivalence, scan shift and reset checks of the netlists
# ============================================================================

include tools/verify.mk

VERIFY         := $(BUILD)/verify
VERIFY_THREADS ?= 3
VERIFY_CLOCKS  := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

.PHONY: verify verify-selftest equiv equiv-selftest scan-shift scan-shift-selftest \
        reset-check reset-check-selftest

verify: equiv scan-shift reset-check

# every check against a copy with a planted fault
verify-selftest: equiv-selftest scan-shift-selftest reset-check-selftest

# ----------------------------------------------------------------------------
# Kit simulation models
# ----------------------------------------------------------------------------
CELL_PRIMITIVES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
CELL_MODELS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MACRO_MODELS    = $(foreach macro,$(MACROS),$(MACRO_DIR)/verilog/$(macro).v) \
                  $(MACRO_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(MACRO_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call simulation_run,DIR,FILES,TOP,PLUSARGS,NAME,CHECKS,FAILING)
simulation_run = { mkdir -p $(1) && $(call simulation_files,$(2),$(1)/files.f) && SECONDS=0 && \
  { $(call simulate,$(1)/files.f,$(3),$(1)/log.txt,$(4)); status=$$?; } && echo $$SECONDS > $(1)/seconds.txt && \
  python3 flow/sim_result.py $(1)/log.txt --name $(5) --status $$status --seconds $$SECONDS \
    --checks $(6) $(if $(7),--failing $(7)); }

# ----------------------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# ----------------------------------------------------------------------------
# The checker refuses a path through the build link, so it is given the
# real folder, with every input one folder below it.
EQUIV_DIR       := $(shell realpath -m $(BUILD))/verify/equiv
EQUIV_STAGES     = $(VERIFY)/equiv/in/synth
EQUIV_NETLIST   ?= $(BUILD)/place/$(DESIGN).v
EQUIV_REMOVED    = scan_out
EQUIV_CONSTANTS  = scan_en=0 test_mode=0
EQUIV_BUDGET_S  ?= 3600
# planted fault: the register behind this output loses its reset
EQUIV_UNRESET    = byte_valid

$(EQUIV_STAGES)/inputs.sha: FORCE
	@$(STAMP) design.json $(RTL) $(SDC) $(SYNTH_SCRIPT) $(COMMON) tools/verify.mk

$(EQUIV_STAGES)/$(DESIGN).v: $(EQUIV_STAGES)/inputs.sha
	@echo "== equiv stages"
	@$(call stage,$(@D),$(call equivalence_stages,$(EQUIV_DIR)/in/synth,$(SDC_FILE),$(RTL)))

$(VERIFY)/equiv/in/ref.v: $(EQUIV_STAGES)/inputs.sha
	@mkdir -p $(@D)
	@$(call equivalence_reference,$(EQUIV_DIR)/in/ref.v,$(EQUIV_REMOVED),$(RTL))

equiv: $(EQUIV_STAGES)/$(DESIGN).v $(VERIFY)/equiv/in/ref.v $(EQUIV_NETLIST)
	@echo "== equiv $(EQUIV_NETLIST)"
	@python3 flow/netlist_edit.py $(EQUIV_NETLIST) $(VERIFY)/equiv/in/net.v \
	  $(addprefix --remove-output ,$(EQUIV_REMOVED))
	@if cmp -s $(EQUIV_STAGES)/$(DESIGN).v $(NETLIST); then \
	  echo "equiv: the stages belong to $(NETLIST)"; \
	else \
	  echo "equiv: the stages come from a netlist other than $(NETLIST) and may guide less"; \
	fi
	@$(call equivalence_check,$(EQUIV_DIR),equiv,in/net.v,$(EQUIV_NETLIST),equivalent)

equiv-selftest: $(EQUIV_STAGES)/$(DESIGN).v $(VERIFY)/equiv/in/ref.v $(EQUIV_NETLIST)
	@echo "== equiv-selftest $(EQUIV_NETLIST), $(EQUIV_UNRESET) without reset"
	@python3 flow/netlist_edit.py $(EQUIV_NETLIST) $(VERIFY)/equiv/in/unreset.v \
	  $(addprefix --remove-output ,$(EQUIV_REMOVED)) --unreset $(EQUIV_UNRESET)
	@$(call equivalence_check,$(EQUIV_DIR),equiv_selftest,in/unreset.v,$(EQUIV_NETLIST),not-equivalent)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_DIR         = $(VERIFY)/scan
SCAN_NETLIST    ?= $(BUILD)/place/$(DESIGN).v
SCAN_CHAIN_FILE ?= $(BUILD)/stitch/chains.tsv
# planted faults: scan inputs swapped at one position of two chains, and
# one chain expected one register longer than it is
SCAN_SWAP        = 2 15 400
SCAN_LONGER      = 3

# $(call scan_run,DIR,NETLIST,NAME,FAILING)
scan_run = $(call simulation_run,$(1),flow/tb_scan_shift.sv $(2) $(MACRO_MODELS),\
  tb_scan_shift,+lengths=$(1)/lengths.hex,$(3),$$(wc -l < $(1)/lengths.hex),$(4))

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAIN_FILE)
	@echo "== scan-shift $(SCAN_NETLIST)"
	@mkdir -p $(SCAN_DIR)/shift
	@python3 flow/scan_lengths.py $(SCAN_CHAIN_FILE) $(SCAN_NETLIST) $(SCAN_DIR)/shift/lengths.hex
	@$(call scan_run,$(SCAN_DIR)/shift,$(SCAN_NETLIST),scan-shift)

scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_CHAIN_FILE)
	@echo "== scan-shift-selftest $(SCAN_NETLIST), swapped chains and a wrong length"
	@mkdir -p $(SCAN_DIR)/swapped $(SCAN_DIR)/longer
	@python3 flow/scan_lengths.py $(SCAN_CHAIN_FILE) $(SCAN_NETLIST) $(SCAN_DIR)/swapped/lengths.hex
	@python3 flow/netlist_edit.py $(SCAN_NETLIST) $(SCAN_DIR)/swapped/net.v \
	  --swap-scan $(SCAN_CHAIN_FILE) $(SCAN_SWAP)
	@$(call scan_run,$(SCAN_DIR)/swapped,$(SCAN_DIR)/swapped/net.v,scan-shift-swapped,\
	  "scan port $(word 1,$(SCAN_SWAP))" "scan port $(word 2,$(SCAN_SWAP))")
	@python3 flow/scan_lengths.py $(SCAN_CHAIN_FILE) $(SCAN_NETLIST) $(SCAN_DIR)/longer/lengths.hex \
	  --add $(SCAN_LONGER) 1
	@$(call scan_run,$(SCAN_DIR)/longer,$(SCAN_NETLIST),scan-shift-longer,"scan port $(SCAN_LONGER)")

# ----------------------------------------------------------------------------
# Control outputs after reset, four states
# ----------------------------------------------------------------------------
RESET_DIR       = $(VERIFY)/reset
RESET_NETLIST  ?= $(NETLIST)
RESET_CHECKS    = 14
# planted fault: the register behind this output loses its reset
RESET_UNRESET   = byte_valid

# $(call reset_run,DIR,DESIGN_FILES,NAME,FAILING)
reset_run = $(call simulation_run,$(1),flow/tb_reset_check.sv $(2) $(MACRO_MODELS),\
  tb_reset_check,,$(3),$(RESET_CHECKS),$(4))

reset-check: $(RESET_NETLIST)
	@echo "== reset-check RTL and $(RESET_NETLIST)"
	@status=0; \
	$(call reset_run,$(RESET_DIR)/rtl,$(RTL),reset-check-rtl) || status=1; \
	$(call reset_run,$(RESET_DIR)/netlist,$(RESET_NETLIST),reset-check-netlist) || status=1; \
	exit $$status

reset-check-selftest: $(RESET_NETLIST)
	@echo "== reset-check-selftest $(RESET_NETLIST), $(RESET_UNRESET) without reset"
	@mkdir -p $(RESET_DIR)/unreset
	@python3 flow/netlist_edit.py $(RESET_NETLIST) $(RESET_DIR)/unreset/net.v --unreset $(RESET_UNRESET)
	@$(call reset_run,$(RESET_DIR)/unreset,$(RESET_DIR)/unreset/net.v,\
	  reset-check-unreset,$(RESET_UNRESET))
