# The 2:1 top's floorplan, with every signal pin moved to its place in the
# released 2:1 top, so that the block drops into a chip laid out for it.
source flow/corvus_ske/floorplan.tcl

# PINS
source $::env(PIN_PLACES)

# SAVE
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
