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
# through it falls under the recovery margin, if the worst setup slack
# falls under the margin or under where it stood if it was already below,
# or if the worst hold slack falls under the hold margin likewise.
# The three flavours share footprint and pins, so the wiring stays as
# routed.
set margin $::env(VT_SLACK_MARGIN)
set floor [expr {min($margin, [worst_slack -max])}]
lassign [slvt_share] slvt_before cells
set hold_before [worst_slack -min]
set hold_floor [expr {min($::env(HOLD_SLACK_MARGIN), $hold_before)}]

# The accumulator loops keep their cells as repair left them, with the
# enables of their high-bit clock gates, which come from the same registers.
# Flat timing with joint input switching read a loop 14.5 ps slower in one
# tile copy than in the tile alone once its cells had been swapped.
set loop_ends [concat [get_pins -regexp {gen_hyp.*u_hypothesis\.acc_[ab].*/D}] \
    [get_pins -regexp {gen_hyp.*u_hypothesis\.u_high_[ab]_gate.*/ENA}]]
set kept [dict create]
foreach inst [get_fanin -to $loop_ends -only_cells -flat] {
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
    # A faster driver, since an LVT input loads it less, can take hold
    # from the cell's neighbours.
    if {[output_slack $inst] < $margin || [worst_slack -max] < $floor || [worst_slack -min] < $hold_floor} {
        replace_cell $inst ${base}_ASAP7_75t_SL
    } else {
        incr swapped
    }
}
lassign [slvt_share] slvt_after cells
puts [format "tile: vt recovery: %d SLVT cells to LVT, SLVT %.1f%% to %.1f%% of %d cells, %d loop cells kept" \
    $swapped [expr {100.0 * $slvt_before / $cells}] [expr {100.0 * $slvt_after / $cells}] $cells [dict size $kept]]
puts [format "tile: vt recovery: worst setup slack %.2f (margin %.2f), worst hold slack %.2f to %.2f" \
    [worst_slack -max] $margin $hold_before [worst_slack -min]]
if {[worst_slack -min] < $hold_floor || [worst_slack -max] < $floor} {
    error "vt recovery: worst slack fell to setup [worst_slack -max], hold [worst_slack -min]"
}

# RESULTS
write_db $::env(STAGE_DIR)/ske_tile.odb
