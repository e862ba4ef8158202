# VIEWS OF THE TOP FOR THE CHIP
# LEF and one Liberty view a corner, from the final database with its
# extracted parasitics and the tiles' own views. One corner a session, so
# that the fast view does not take the slow corner's clock-to-output.
# TIMING_VIEW leaves the driving cells out of the SDC, which
# write_timing_model would count into every arc.
set ::clock_tree_built 1
source flow/common/load.tcl

set corner $::env(CORNERS)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

set_propagated_clock [all_clocks]
read_spef $::env(ABSTRACT_SPEF)
# The model includes the clock's source latency, which the chip gives itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name corvus_ske_$corner $abstract_dir/corvus_ske_$corner.lib

# Every layer that the top uses is blocked whole; the supply pins are its
# M9 straps.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/corvus_ske.lef
}
