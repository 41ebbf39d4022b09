# ============================================================================
# views_check.mk : hand-off views held to the final database
# ============================================================================

VIEWS_CHECK_DIR := $(BUILD)/views_check
CHECK_VIEWS      = python3 flow/check_views.py --def $(LAYOUT_DEF) --gds $(LAYOUT_GDS) --model-modes "$(MODEL_MODES)"

.PHONY: check-views check-views-selftest

# abstract, timing models, netlist, constraints and parasitics
check-views: $(LAYOUT_VIEWS)/done
	@$(CHECK_VIEWS) --views $(LAYOUT_VIEWS)

# The check must refuse copies of the views with a pin moved, a pin
# dropped, a supply tap off TopMetal1, a TopMetal2 obstruction, a Liberty
# pin renamed, a fast model at the typical supply, a Liberty line that
# does not parse, a model with the cells' area, a home path in an SDC and
# no fast SPEF.
check-views-selftest: $(LAYOUT_VIEWS)/done
	@mkdir -p $(VIEWS_CHECK_DIR)
	@python3 flow/damage_views.py $(LAYOUT_VIEWS) $(VIEWS_CHECK_DIR)/damaged $(DESIGN)
	@if $(CHECK_VIEWS) --views $(VIEWS_CHECK_DIR)/damaged > $(VIEWS_CHECK_DIR)/damaged.txt; then \
	  echo "check-views-selftest: the damaged copy passed"; exit 1; \
	else \
	  python3 flow/damage_views.py --expect $(VIEWS_CHECK_DIR)/damaged.txt; \
	fi
