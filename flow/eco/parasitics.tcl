source flow/common/load.tcl

set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)

# PARASITICS
# As in the tile's final stage: the kit has one set of extraction rules, so
# every corner's file holds the same values.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(SPEF_CORNERS) {
    write_spef $results/$design.$corner.spef
}
