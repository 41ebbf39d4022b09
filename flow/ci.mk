# ============================================================================
# ci.mk : the README's test command, as continuous integration runs it
# ============================================================================

SIGNOFF_CONFIG := signoff/tenonel_smc.toml
SIGNOFF_NAME   := $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_JOBS   ?= 4

# ----------------------------------------------------------------------------
# Test command
# ----------------------------------------------------------------------------
test: model-test signoff-bench mbist-faults-rtl mbist-faults-selftest ci ci-route verify

model-test:
	python3 model/test_model.py

# Sign-off's bench, coverage and mutant checks on the RTL.
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_bench

.PHONY: test model-test signoff-bench
