# ============================================================================
# models.mk : timing models against flat timing of the final netlist
# ============================================================================

MODELS_CHECK_DIR := $(BUILD)/models_check
MODEL_SCENES     := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(mode).$(corner)))
MODEL_FLAT       := $(foreach scene,$(MODEL_SCENES),$(MODELS_CHECK_DIR)/flat.$(scene).ports.tsv)
MODEL_LIBRARY    := $(LAYOUT_VIEWS)/$(DESIGN).MODE.CORNER.lib
MODEL_TOLERANCE  := 0.010
SIGNOFF_FIGURES  := runs/signoff.csv

.PHONY: check-models check-models-selftest

# $(call model_session,ROLE,DIR,LIBRARY): one timing session of the scene
# in the shell's $mode and $corner
model_session = MODEL_ROLE=$(1) MODEL_MODE=$$mode MODEL_CORNER=$$corner VIEWS_DIR=$(abspath $(LAYOUT_VIEWS)) \
  STAGE_DIR=$(abspath $(2)) MODEL_LIB=$(abspath $(3)) $(call pnr,flow/check_models.tcl,$(2)/$(1).$$mode.$$corner.log)

# $(call model_timing,DIR,LIBRARY): the model in its wrapper, under the flat
# run's constraints with each reference pin moved to the model's clock pin
model_timing = mkdir -p $(1) && \
  python3 flow/model_wrapper.py --netlist $(LAYOUT_VIEWS)/$(DESIGN).v --design $(DESIGN) --top $(DESIGN)_wrapper \
    --instance u_model --out $(1)/wrapper.v > /dev/null && \
  python3 flow/model_constraints.py --sdc $(MODELS_CHECK_DIR)/flat.$$mode.$$corner.sdc \
    --reference $(MODELS_CHECK_DIR)/flat.$$mode.$$corner.reference.tsv --out $(1)/model.$$mode.$$corner.sdc > /dev/null && \
  $(call model_session,model,$(1),$(2))

CHECK_MODELS = python3 flow/check_models.py --flat $(MODELS_CHECK_DIR) --signoff $(SIGNOFF_FIGURES) --name $(SIGNOFF_NAME) \
  --tolerance $(MODEL_TOLERANCE)

# ----------------------------------------------------------------------------
# Flat timing, one session a mode and corner
# ----------------------------------------------------------------------------
$(MODELS_CHECK_DIR)/flat.%.ports.tsv: $(LAYOUT_VIEWS)/done flow/check_models.tcl
	@mkdir -p $(@D)
	@scene=$*; mode=$${scene%.*}; corner=$${scene#*.}; SECONDS=0; \
	  $(call model_session,flat,$(@D),) && echo "flat $$mode $$corner: $$SECONDS s" > $(@D)/flat.$*.seconds

# ----------------------------------------------------------------------------
# Each model against flat timing
# ----------------------------------------------------------------------------
check-models: $(MODEL_FLAT) flow/model_wrapper.py flow/model_constraints.py flow/check_models.py
	@for scene in $(MODEL_SCENES); do \
	  mode=$${scene%.*}; corner=$${scene#*.}; \
	  $(call model_timing,$(MODELS_CHECK_DIR),$(subst MODE,$$mode,$(subst CORNER,$$corner,$(MODEL_LIBRARY)))) || exit 1; \
	done
	@$(CHECK_MODELS) --model $(MODELS_CHECK_DIR) --library $(MODEL_LIBRARY) \
	  --modes "$(MODEL_MODES)" --corners "$(MODEL_CORNERS)"

# The check must fail on a copy of the func model at the slow corner with
# one input's setup arc moved to another input, and with a third input's
# capacitance raised tenfold. The ports are taken among those that the
# undamaged model meets within the tolerance.
MODELS_SELFTEST := $(MODELS_CHECK_DIR)/selftest

check-models-selftest: $(MODELS_CHECK_DIR)/flat.func.slow.ports.tsv
	@rm -rf $(MODELS_SELFTEST)
	@mode=func; corner=slow; \
	  $(call model_timing,$(MODELS_SELFTEST)/clean,$(LAYOUT_VIEWS)/$(DESIGN).func.slow.lib) && \
	  { $(CHECK_MODELS) --model $(MODELS_SELFTEST)/clean --library $(LAYOUT_VIEWS)/$(DESIGN).MODE.CORNER.lib \
	      --modes func --corners slow > $(MODELS_SELFTEST)/clean.txt || true; } && \
	  python3 flow/damage_models.py --model $(LAYOUT_VIEWS)/$(DESIGN).func.slow.lib \
	    --table $(MODELS_SELFTEST)/clean/compare.func.slow.tsv --out $(MODELS_SELFTEST)/$(DESIGN).func.slow.lib \
	    --faults $(MODELS_SELFTEST)/faults.tsv && \
	  $(call model_timing,$(MODELS_SELFTEST)/damaged,$(MODELS_SELFTEST)/$(DESIGN).func.slow.lib)
	@if $(CHECK_MODELS) --model $(MODELS_SELFTEST)/damaged --library $(MODELS_SELFTEST)/$(DESIGN).MODE.CORNER.lib \
	    --modes func --corners slow > $(MODELS_SELFTEST)/damaged.txt; then \
	  echo "check-models-selftest: the damaged model passed"; exit 1; \
	else \
	  python3 flow/damage_models.py --expect $(MODELS_SELFTEST)/damaged.txt --faults $(MODELS_SELFTEST)/faults.tsv; \
	fi
