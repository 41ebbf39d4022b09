# ============================================================================
# mutants.mk : equivalence command of the mutant proofs
# ============================================================================

MUTANT_THREADS  ?= 3
MUTANT_BUDGET_S ?= 900

# one case: a mutated unit against the original from a one-cycle reset,
# with the SRAM macros compared at their pins
MUTANT_CHECKER = python3 tools/mutant_check.py $(addprefix --lib ,$(MACRO_SLOW_LIBS)) \
  --clock clk --reset rst_n --budget $(MUTANT_BUDGET_S) --threads $(MUTANT_THREADS)
