# ============================================================================
# views_extract.tcl : typical parasitics of the final DEF for hand-off
# ============================================================================

# The technology LEF's cut resistance stands, since the platform's wire
# values, which set Via1 to Via4 to 2 ohm, are not read here.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# The extraction rules hold one model, the typical one.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/$::env(DESIGN).typ.spef
