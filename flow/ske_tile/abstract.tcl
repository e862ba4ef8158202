# One corner a session, so that the fast view does not take the slow
# corner's clock-to-output. TIMING_VIEW leaves the driving cells out of the
# SDC, which write_timing_model would count into every arc.
set routed [info exists ::env(ABSTRACT_SPEF)]
if {$routed} {
    set ::clock_tree_built 1
}
source flow/common/load.tcl

set corner $::env(CORNERS)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}
# The model includes the clock's source latency, which the top gives itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ske_tile_$corner $abstract_dir/ske_tile_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/ske_tile.lef
}
