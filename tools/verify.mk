# ============================================================================
# verify.mk : equivalence and simulation commands of the checks
# ============================================================================

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence_stages,OUT_DIR,SDC,FILES): the synthesis run again with
# its inner stages kept, which gives the same netlist
equivalence_stages = rm -rf $(1)/stages && SYNTH_STAGES=$(1)/stages \
  gatesyn $(SYNTH_SCRIPT) $(DESIGN) $(1) $(2) $(VERIFY_THREADS) $(3) > $(1)/log.txt 2>&1

# $(call equivalence_reference,FILE,REMOVED_PORTS,FILES): RTL as the golden
equivalence_reference = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIB) $(MACRO_SLOW_LIBS)) \
  $(addprefix --remove-port ,$(2)) --findings $(1).findings -o $(1) $(3) > $(1).log 2>&1

# $(call equivalence_check,WORK_DIR,JOB,NETLIST,SOURCE,EXPECT): NETLIST, a
# copy of SOURCE, the reference and the stages lie in WORK_DIR/in
equivalence_check = python3 tools/equivalence.py --work $(1) --job $(2) --top $(DESIGN) \
  --reference in/ref.v --findings $(1)/in/ref.v.findings --netlist $(3) --source $(4) \
  --hints in/synth/stages \
  $(addprefix --lib ,$(SLOW_LIB) $(MACRO_SLOW_LIBS)) $(addprefix --clock ,$(VERIFY_CLOCKS)) \
  $(addprefix --constant ,$(EQUIV_CONSTANTS)) --budget $(EQUIV_BUDGET_S) \
  --threads $(VERIFY_THREADS) --expect $(5)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulation_files,FILES,LIST): the kit's cell models go in as a
# library, so that only cells in use are read
simulation_files = { printf '%s\n' $(1) $(CELL_PRIMITIVES); echo "-v $(CELL_MODELS)"; } > $(2)

# $(call simulate,LIST,TOP,LOG,PLUSARGS): four states, no timing
simulate = poppy sim -f $(1) --top $(2) -nospecify --threads $(VERIFY_THREADS) $(4) > $(3) 2>&1
