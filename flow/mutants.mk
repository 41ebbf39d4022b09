# ============================================================================
# mutants.mk : proofs that the surviving mutants change no port
# ============================================================================

include tools/mutants.mk

ifeq ($(BUILD),)
  $(error flow/mutants.mk needs BUILD, so it goes after the Makefile sets it)
endif

MUTANT_DIR   := $(shell realpath -m $(BUILD))/mutant_proof
MUTANT_CASES  = flow/mutants/cases.tsv
MUTANT_ONLY  ?=

.PHONY: mutant-proof

# Each case builds the original and the patched copy of the RTL under
# $(MUTANT_DIR) and needs the listed verdict. Both designs start with their
# reset (rst_n low) held for the first clock cycle, and every input is free
# from then on, test_mode included. The planted and unit cases must come
# out different, and a time-out or any other end fails the target.
mutant-proof:
	@mkdir -p $(MUTANT_DIR)
	@python3 flow/mutant_proof.py --cases $(MUTANT_CASES) --design "$(RTL)" --out $(MUTANT_DIR) \
	  --checker "$(MUTANT_CHECKER)" $(if $(MUTANT_ONLY),--only $(MUTANT_ONLY))
