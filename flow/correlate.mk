# ============================================================================
# correlate.mk : flow setup slack against sign-off's, worst endpoints
# ============================================================================

CORRELATION_DIR       := $(BUILD)/correlation
CORRELATION_STAGE     ?= eco
CORRELATION_ENDPOINTS ?= 100
CORRELATION_MODES     ?= func mbist
SIGNOFF_DIR           ?= $(BUILD)/signoff/$(DESIGN)
# sign-off names the slow corner as the slow Liberty does
SIGNOFF_SLOW          := $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(SLOW_LIB)))

CORRELATION_FLOW = $(foreach mode,$(CORRELATION_MODES),$(CORRELATION_DIR)/flow_$(mode)_slow.tsv)
CORRELATE        = python3 flow/correlate_timing.py --endpoints $(CORRELATION_ENDPOINTS) --corner $(SIGNOFF_SLOW)

.PHONY: correlation correlation-selftest

# ----------------------------------------------------------------------------
# Flow timing on the flow's extraction
# ----------------------------------------------------------------------------
$(CORRELATION_FLOW) &: $(call ODB,$(CORRELATION_STAGE)) flow/correlate_timing.tcl flow/load.tcl flow/procs.tcl \
                       flow/config.mk tools/pnr_settings.tcl tools/pnr_procs.tcl
	@mkdir -p $(CORRELATION_DIR)
	@$(TREE) CORRELATION_ENDPOINTS=$(CORRELATION_ENDPOINTS) CORRELATION_MODES="$(CORRELATION_MODES)" \
	  STAGE_IN=$(abspath $(call ODB,$(CORRELATION_STAGE))) STAGE_DIR=$(abspath $(CORRELATION_DIR)) \
	  $(call pnr,flow/correlate_timing.tcl,$(CORRELATION_DIR)/flow.log)
	@grep -h "^correlate: " $(CORRELATION_DIR)/flow.log

# ----------------------------------------------------------------------------
# Flow against sign-off, endpoint by endpoint
# ----------------------------------------------------------------------------
correlation: $(CORRELATION_FLOW)
	@status=0; for mode in $(CORRELATION_MODES); do \
	  $(CORRELATE) --mode $$mode --flow $(CORRELATION_DIR)/flow_$${mode}_slow.tsv --signoff $(SIGNOFF_DIR) \
	    --table $(CORRELATION_DIR)/correlation_$${mode}_slow.tsv || status=1; \
	done; exit $$status

# The comparison must refuse a sign-off folder whose endpoint report is
# torn within a line, one cut after a whole line, and one that lacks an
# endpoint of the flow's list.
CORRELATION_BAD    = $(CORRELATION_DIR)/selftest
CORRELATION_FAULTS = torn cut missing

correlation-selftest: $(CORRELATION_DIR)/flow_func_slow.tsv
	@rm -rf $(CORRELATION_BAD)
	@report=$(SIGNOFF_DIR)/timing/func/$(SIGNOFF_SLOW)/sta.tsv; \
	  for fault in $(CORRELATION_FAULTS); do \
	    mkdir -p $(CORRELATION_BAD)/$$fault/timing/func/$(SIGNOFF_SLOW) && \
	    cp $(SIGNOFF_DIR)/report.json $(CORRELATION_BAD)/$$fault/ || exit 1; \
	  done; \
	  head -c $$(( $$(stat -c %s $$report) / 2 )) $$report > $(CORRELATION_BAD)/torn/timing/func/$(SIGNOFF_SLOW)/sta.tsv && \
	  head -n $$(( $$(wc -l < $$report) / 2 )) $$report > $(CORRELATION_BAD)/cut/timing/func/$(SIGNOFF_SLOW)/sta.tsv && \
	  endpoint=$$(sed -n 51p $(CORRELATION_DIR)/flow_func_slow.tsv | cut -f1) && \
	  awk -F '\t' -v pin="$$endpoint" '!($$1 == "slack" && $$6 == pin)' $$report \
	    > $(CORRELATION_BAD)/missing/timing/func/$(SIGNOFF_SLOW)/sta.tsv && \
	  echo "$$endpoint" > $(CORRELATION_BAD)/endpoint.txt
	@for fault in $(CORRELATION_FAULTS); do \
	  if $(CORRELATE) --mode func --flow $(CORRELATION_DIR)/flow_func_slow.tsv --signoff $(CORRELATION_BAD)/$$fault \
	      --table $(CORRELATION_BAD)/$$fault.tsv > $(CORRELATION_BAD)/$$fault.txt 2>&1; then \
	    echo "correlation-selftest: the $$fault sign-off report passed"; exit 1; \
	  fi; \
	done
	@if grep -q "^ERROR .*sta.tsv:[0-9]*: unparsed line" $(CORRELATION_BAD)/torn.txt && \
	   grep -q "^ERROR .*sta.tsv: no end record" $(CORRELATION_BAD)/cut.txt && \
	   grep -q -F "ERROR no sign-off slack for $$(cat $(CORRELATION_BAD)/endpoint.txt)" $(CORRELATION_BAD)/missing.txt; then \
	  echo "correlation-selftest: the torn and the cut report and the missing endpoint were refused"; \
	else \
	  echo "correlation-selftest: a planted fault failed for another reason"; cat $(CORRELATION_BAD)/*.txt; exit 1; \
	fi
