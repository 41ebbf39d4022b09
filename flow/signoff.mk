# ============================================================================
# signoff.mk : rebuild, whole sign-off and the project's own checks
# ============================================================================

SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  := $(BUILD)/signoff_checks
FINAL_NETLIST := $(VIEWS_DIR)/$(DESIGN).v

# Targets that sign-off does not measure, each checked on the final layout
# and then against its planted fault. The reset check reads the RTL and the
# synthesized netlist, since scan_out of the final netlist follows the last
# register of its chain, a data register that has no reset.
OWN_CHECKS := check-final check-clock check-cells check-density check-views scan-shift reset-check mbist-faults
# Checks that read the whole run's results. check-models compares the slow
# func minimum_period with the setup slack of runs/signoff.csv, which only
# the run with --record brings up to this layout.
POST_CHECKS := check-em check-models

.PHONY: signoff

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# $(call run_checks,CHECKS): each check and then its planted fault, with a
# log and an exit status each
run_checks = for check in $(1); do \
	  for target in $$check $$check-selftest; do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target SCAN_NETLIST=$(FINAL_NETLIST) \
	      > $(SIGNOFF_LOGS)/$$target.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$target.status; \
	  done; \
	done

# The own checks read only the built layout and write folders of their own,
# so they run beside the sign-off run.
signoff: views
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@echo "== signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS), own checks beside it"
	@{ signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/signoff.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/signoff.status; } & \
	  $(call run_checks,$(OWN_CHECKS)); \
	  wait
	@$(call run_checks,$(POST_CHECKS))
	@python3 flow/signoff_summary.py $(SIGNOFF_LOGS) $(OWN_CHECKS) $(POST_CHECKS)
