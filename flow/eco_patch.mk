# ============================================================================
# eco_patch.mk : spare-cell patch for the changed RTL
# ============================================================================

PATCH_DIR      ?= $(ECO_DIR)/patch
PATCH_BASE_DEF ?= $(FINAL_DEF)
PATCH_NEW      ?= $(ECO_NETLIST)
PATCH_BASE     := $(PATCH_DIR)/base/$(DESIGN).v
PATCH_HOLD     ?= scan_en=0 test_mode=0
PATCH_UNCHECKED ?= scan_out*
# a patch input whose driver lies farther than this, in um, gets a spare
# buffer beside the driver
PATCH_FAR      ?= 200

PATCH_FIND = python3 flow/eco_patch.py --base $(PATCH_BASE) --base-def $(PATCH_BASE_DEF) --new $(PATCH_NEW) \
  --liberty $(SLOW_LIB) $(MACRO_SLOW_LIBS) --spare-prefix $(SPARE_PREFIX) --spare-cells "$(SPARE_GROUP)" \
  --hold "$(PATCH_HOLD)" --unchecked "$(PATCH_UNCHECKED)" --far $(PATCH_FAR)

.PHONY: eco-patch eco-patch-selftest eco-patch-equiv eco-patch-equiv-selftest eco-patch-equiv-released \
        eco-patch-equiv-unreset

# the edit list proved again on the released netlist, as a check
eco-patch: $(PATCH_DIR)/edits.tsv
	@mkdir -p $(PATCH_DIR)/proof
	@$(PATCH_FIND) --edits $< --out $(PATCH_DIR)/proof > $(PATCH_DIR)/proof.log 2>&1 || { cat $(PATCH_DIR)/proof.log; exit 1; }
	@grep -E "^(patch|proof):" $(PATCH_DIR)/proof.log

# ----------------------------------------------------------------------------
# Netlist of the released layout
# ----------------------------------------------------------------------------
$(PATCH_DIR)/base/inputs.sha: FORCE
	@$(STAMP) $(PATCH_BASE_DEF) flow/eco_netlist.tcl $(COMMON)

$(PATCH_BASE): $(PATCH_DIR)/base/inputs.sha
	@echo "== eco base netlist"
	@$(call stage,$(@D),ECO_DEF=$(abspath $(PATCH_BASE_DEF)) NETLIST_OUT=$(abspath $@) \
	  $(call pnr,flow/eco_netlist.tcl,$(@D)/log.txt))

# ----------------------------------------------------------------------------
# Patch, its proof by signatures, and the patched netlist
# ----------------------------------------------------------------------------
$(PATCH_DIR)/edits.tsv: $(PATCH_BASE) $(PATCH_NEW) flow/eco_patch.py
	@echo "== eco patch"
	@$(PATCH_FIND) --out $(PATCH_DIR) | tee $(PATCH_DIR)/patch.log || { rm -f $@; exit 1; }

# Planted faults, each of which must stop the script: the edit list with
# its first connection dropped, the edit list with the nets of its last two
# connections swapped, and the released netlist with one register renamed.
PATCH_SELFTEST = $(PATCH_DIR)/selftest

# $(call patch_fault,NAME,OPTIONS): the script on one planted fault
patch_fault = if $(PATCH_FIND) $(2) --out $(PATCH_SELFTEST)/$(1) > $(PATCH_SELFTEST)/$(1)/patch.log 2>&1; then \
    echo "eco-patch-selftest: $(1) was not found"; exit 1; \
  else \
    echo "eco-patch-selftest: $(1): $$(tail -1 $(PATCH_SELFTEST)/$(1)/patch.log)"; \
  fi

eco-patch-selftest: $(PATCH_DIR)/edits.tsv
	@echo "== eco patch selftest"
	@mkdir -p $(addprefix $(PATCH_SELFTEST)/,dropped swapped renamed)
	@awk -F'\t' '$$1 == "connect" && !done { done = 1; next } { print }' $< > $(PATCH_SELFTEST)/dropped/edits.tsv
	@awk -F'\t' -v OFS='\t' '{ row[NR] = $$0; if ($$1 == "connect") { first = second; second = NR } } \
	  END { split(row[first], one, "\t"); split(row[second], two, "\t"); for (n = 1; n <= NR; n++) \
	    if (n == first) print one[1], one[2], one[3], two[4]; \
	    else if (n == second) print two[1], two[2], two[3], one[4]; else print row[n] }' \
	  $< > $(PATCH_SELFTEST)/swapped/edits.tsv
	@awk '!done && $$1 ~ /^$(SCAN_CELL)$$/ { $$2 = $$2 "_renamed"; done = 1 } { print }' $(PATCH_BASE) \
	  > $(PATCH_SELFTEST)/renamed/base.v
	@$(call patch_fault,dropped,--edits $(PATCH_SELFTEST)/dropped/edits.tsv)
	@$(call patch_fault,swapped,--edits $(PATCH_SELFTEST)/swapped/edits.tsv)
	@$(call patch_fault,renamed,--base $(PATCH_SELFTEST)/renamed/base.v)

# ----------------------------------------------------------------------------
# Equivalence of the patched netlist with the changed RTL
# ----------------------------------------------------------------------------
# The checker refuses a path through the build link, so it gets the real
# folder, with every input one folder below it.
PATCH_RTL   ?= $(ECO_RTL)
PATCH_SDC   ?= $(abspath $(ECO_SDC))
PATCH_EQUIV := $(shell realpath -m $(PATCH_DIR))/equiv

$(PATCH_EQUIV)/in/synth/inputs.sha: FORCE
	@$(STAMP) $(PATCH_RTL) $(PATCH_SDC) $(SYNTH_SCRIPT) $(COMMON) tools/verify.mk

$(PATCH_EQUIV)/in/synth/$(DESIGN).v: $(PATCH_EQUIV)/in/synth/inputs.sha
	@echo "== eco patch equiv stages"
	@$(call stage,$(@D),$(call equivalence_stages,$(@D),$(PATCH_SDC),$(PATCH_RTL)))

$(PATCH_EQUIV)/in/ref.v: $(PATCH_EQUIV)/in/synth/inputs.sha
	@$(call equivalence_reference,$@,$(EQUIV_REMOVED),$(PATCH_RTL))

eco-patch-equiv: $(PATCH_DIR)/edits.tsv $(PATCH_EQUIV)/in/synth/$(DESIGN).v $(PATCH_EQUIV)/in/ref.v
	@echo "== eco patch equiv"
	@python3 flow/netlist_edit.py $(PATCH_DIR)/patched.v $(PATCH_EQUIV)/in/patched.v \
	  $(addprefix --remove-output ,$(EQUIV_REMOVED))
	@$(call equivalence_check,$(PATCH_EQUIV),patch,in/patched.v,$(PATCH_DIR)/patched.v,equivalent)

# Planted faults: the released netlist, without the patch, and the patched
# netlist with the register behind EQUIV_UNRESET robbed of its reset must
# both be found different from the changed RTL.
eco-patch-equiv-selftest: eco-patch-equiv-released eco-patch-equiv-unreset

eco-patch-equiv-released: $(PATCH_BASE) $(PATCH_EQUIV)/in/synth/$(DESIGN).v $(PATCH_EQUIV)/in/ref.v
	@echo "== eco patch equiv-selftest, the released netlist"
	@python3 flow/netlist_edit.py $(PATCH_BASE) $(PATCH_EQUIV)/in/released.v \
	  $(addprefix --remove-output ,$(EQUIV_REMOVED))
	@$(call equivalence_check,$(PATCH_EQUIV),patch_released,in/released.v,$(PATCH_BASE),not-equivalent)

eco-patch-equiv-unreset: $(PATCH_DIR)/edits.tsv $(PATCH_EQUIV)/in/synth/$(DESIGN).v $(PATCH_EQUIV)/in/ref.v
	@echo "== eco patch equiv-selftest, $(EQUIV_UNRESET) without reset"
	@python3 flow/netlist_edit.py $(PATCH_DIR)/patched.v $(PATCH_EQUIV)/in/unreset.v \
	  $(addprefix --remove-output ,$(EQUIV_REMOVED)) --unreset $(EQUIV_UNRESET)
	@$(call equivalence_check,$(PATCH_EQUIV),patch_unreset,in/unreset.v,$(PATCH_DIR)/patched.v,not-equivalent)
