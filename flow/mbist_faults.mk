# ============================================================================
# mbist_faults.mk : MBIST against faults planted in the SRAM models
# ============================================================================

MBIST_DIR       = $(VERIFY)/mbist
MBIST_NETLIST  ?= $(LAYOUT_VIEWS)/$(DESIGN).v
MBIST_BENCH     = tb/tb_smc_pkg.sv flow/tb_mbist_faults.sv
# the injector check and 40 runs: fault-free, 24 by class, 15 by macro
MBIST_RESULTS   = 41
# planted fault: the checker's own test runs, each of which must fail
MBIST_SELFTEST  = selftest-other-macro selftest-no-fault

.PHONY: mbist-faults mbist-faults-rtl mbist-faults-netlist mbist-faults-selftest

mbist-faults: mbist-faults-rtl mbist-faults-netlist

# $(call mbist_run,DIR,DESIGN_FILES,PLUSARGS,NAME,CHECKS,FAILING)
mbist_run = $(call simulation_run,$(1),$(MBIST_BENCH) $(2) $(MACRO_MODELS),tb_mbist_faults,$(3),$(4),$(5),$(6))

mbist-faults-rtl:
	@echo "== mbist-faults-rtl"
	@$(call mbist_run,$(MBIST_DIR)/rtl,$(RTL),,mbist-faults-rtl,$(MBIST_RESULTS))

# The netlist is a plain prerequisite, so that no flow stage is run for it.
mbist-faults-netlist: $(MBIST_NETLIST)
	@echo "== mbist-faults-netlist $(MBIST_NETLIST)"
	@$(call mbist_run,$(MBIST_DIR)/netlist,$(MBIST_NETLIST),,mbist-faults-netlist,$(MBIST_RESULTS))

mbist-faults-selftest:
	@echo "== mbist-faults-selftest, a fault where another macro is expected and none where one is"
	@$(call mbist_run,$(MBIST_DIR)/selftest,$(RTL),+selftest,mbist-faults-selftest,3,$(MBIST_SELFTEST))
