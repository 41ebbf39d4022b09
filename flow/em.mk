# ============================================================================
# em.mk : supply grid current density against the technology LEF
# ============================================================================

EM_RUN    ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
EM_IR_RUN := $(BUILD)/signoff_ir
EM_DIR    ?= $(CHECK_DIR)/em
# The specification's drop limit of 2% holds at 1.25 times the power of the
# peak window, and the currents are scaled to that margin.
EM_SCALE  := 1.25
CHECK_EM   = python3 flow/check_em.py --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lefs "$(MACRO_LEFS)" \
               --scale $(EM_SCALE)

.PHONY: signoff-ir check-em check-em-selftest

# power and IR drop alone, in a folder of their own; check it with
# make check-em EM_RUN=$(EM_IR_RUN)
signoff-ir: $(LAYOUT_GDS)
	signoff run $(SIGNOFF_CONFIG) --only power,ir -j $(SIGNOFF_JOBS) --out $(EM_IR_RUN)

# every VDD and VSS segment, via and tap of a run's IR analysis
check-em: $(LAYOUT_GDS)
	@mkdir -p $(EM_DIR)
	@$(CHECK_EM) --run $(EM_RUN) --def $(LAYOUT_DEF) --report $(EM_DIR)/em.tsv

# The check must refuse a copy of the DEF with a narrowed tap, and copies of
# the current files with one rail segment's current doubled and with one
# segment moved off the grid.
check-em-selftest: $(LAYOUT_GDS)
	@rm -rf $(EM_DIR)/damaged && mkdir -p $(EM_DIR)/damaged
	@python3 flow/damage_em.py $(LAYOUT_DEF) $(EM_RUN) $(EM_DIR)/damaged
	@for fault in tap current row; do \
	  copy=$(EM_DIR)/damaged/$$fault; layout=$(LAYOUT_DEF); \
	  if [ -f $$copy/layout.def ]; then layout=$$copy/layout.def; fi; \
	  if $(CHECK_EM) --run $$copy/run --def $$layout --report $$copy/em.tsv > $$copy/check.txt; then \
	    echo "check-em-selftest: the copy with the $$fault fault passed"; exit 1; \
	  fi; \
	done
	@python3 flow/damage_em.py --expect $(EM_DIR)/damaged
