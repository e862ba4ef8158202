set ::clock_tree_built 1
source flow/common/load.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(INPUT_SPEF)
}

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} continue
        incr cells
        if {[string match *_SL $master]} { incr slvt }
    }
    return [list $slvt $cells]
}

proc output_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# VT RECOVERY
# Synthesis and repair leave SLVT cells on paths that no longer need them.
# Each becomes LVT, from the most slack down, and goes back if a path
# through it falls under the recovery margin, or if the worst setup slack
# falls under the margin or under where it stood if it was already below.
# The three flavours share footprint and pins, so the wiring stays as
# routed.
set margin $::env(VT_SLACK_MARGIN)
set floor [expr {min($margin, [worst_slack -max])}]
lassign [slvt_share] slvt_before cells
set hold_before [worst_slack -min]

# The accumulator loops keep their cells as repair left them. Flat timing
# with joint input switching read a loop 14.5 ps slower in one tile copy
# than in the tile alone once its cells had been swapped.
set kept [dict create]
foreach inst [get_fanin -to [get_pins -regexp {gen_hyp.*u_hypothesis\.acc_[ab].*/D}] -only_cells -flat] {
    dict set kept [get_full_name $inst] 1
}

set candidates {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(\w+)_ASAP7_75t_SL$} $master -> base] || [regexp {^(DECAP|FILLER|TAPCELL)} $base]} continue
    if {[dict exists $kept [get_full_name $inst]]} continue
    set slack [output_slack $inst]
    if {$slack > $margin} {
        lappend candidates [list $inst $slack $base]
    }
}
set swapped 0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst slack base
    if {[output_slack $inst] <= $margin} continue
    if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_L]] == 0} continue
    replace_cell $inst ${base}_ASAP7_75t_L
    if {[output_slack $inst] < $margin || [worst_slack -max] < $floor} {
        replace_cell $inst ${base}_ASAP7_75t_SL
    } else {
        incr swapped
    }
}
lassign [slvt_share] slvt_after cells
puts [format "tile: vt recovery: %d SLVT cells to LVT, SLVT %.1f%% to %.1f%% of %d cells, %d accumulator cells kept" \
    $swapped [expr {100.0 * $slvt_before / $cells}] [expr {100.0 * $slvt_after / $cells}] $cells [dict size $kept]]
puts [format "tile: vt recovery: worst setup slack %.2f (margin %.2f), worst hold slack %.2f to %.2f" \
    [worst_slack -max] $margin $hold_before [worst_slack -min]]
if {[worst_slack -min] < min(0, $hold_before)} {
    error "vt recovery: hold fell to [worst_slack -min]"
}

# RESULTS
write_db $::env(STAGE_DIR)/ske_tile.odb
