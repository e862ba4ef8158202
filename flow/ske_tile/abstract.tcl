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

# LEF
# Every layer that the tile uses is blocked whole, except M6: there the tile
# has only its supply straps, which are pins of the LEF, and the top routes
# between them. A signal wire or via on M6 stops the step, since the top
# would not see it. M6 stays blocked between the last strap and the pin
# edge: with it free, the top's router reached the M5 pins (0.048 um apart)
# from M6 and left 4,900 spacing faults at the pin edges, while from the
# spine on M4 and M5 it reaches them clean.
proc m6_signal_shapes {def_file} {
    set count 0
    set in_nets 0
    set stream [open $def_file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^NETS } $line]} { set in_nets 1 }
        if {[regexp {^END NETS} $line]} { break }
        if {$in_nets && [regexp {(ROUTED|NEW) M6 |VIA56|VIA67} $line]} { incr count }
    }
    close $stream
    return $count
}

# Top of the highest M6 supply strap, in microns.
proc m6_strap_top {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set top 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                set top [expr {max($top, [$box yMax])}]
            }
        }
    }
    if {$top == 0} {
        error "abstract: no M6 supply strap found"
    }
    return [expr {double($top) / $dbu}]
}

proc edit_obs {lef_in lef_out side band_bottom} {
    set stream [open $lef_in]
    set lines [split [read $stream] "\n"]
    close $stream
    set out {}
    set in_obs 0
    set layer ""
    set m6_rects 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        if {$in_obs} {
            regexp {^\s*LAYER (\S+) ;} $line -> layer
            if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
                if {$layer in {M5 M6}} {
                    # Clipped to the outline on the pins' layer and the one
                    # above: the bloat reaches 0.017 um past the pin edge,
                    # which kept the router from the pins' own layer. The
                    # rails of M1 and M2 do stand past the outline.
                    set x0 [expr {max($x0, 0.0)}]
                    set y0 [expr {max($y0, 0.0)}]
                    set x1 [expr {min($x1, $side)}]
                    set y1 [expr {min($y1, $side)}]
                    set line [format "%s%.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $y1]
                }
                if {$layer eq "M6"} {
                    # The whole-layer rectangle becomes the band along the pin edge.
                    set y0 $band_bottom
                    incr m6_rects
                    set line [format "%s%.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $y1]
                }
            }
        }
        lappend out $line
    }
    if {$m6_rects != 1} {
        error "abstract: expected one M6 blockage in $lef_in, found $m6_rects"
    }
    set stream [open $lef_out w]
    puts -nonewline $stream [join $out "\n"]
    close $stream
}

if {$corner eq "slow"} {
    write_def $abstract_dir/ske_tile.def
    set m6_count [m6_signal_shapes $abstract_dir/ske_tile.def]
    file delete $abstract_dir/ske_tile.def
    if {$m6_count > 0} {
        error "abstract: $m6_count signal wires or vias on M6"
    }
    write_abstract_lef -bloat_occupied_layers $abstract_dir/ske_tile.bloated.lef
    set band_bottom [m6_strap_top]
    set die [[ord::get_db_block] getDieArea]
    set side [expr {double([$die yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    edit_obs $abstract_dir/ske_tile.bloated.lef $abstract_dir/ske_tile.lef $side $band_bottom
    file delete $abstract_dir/ske_tile.bloated.lef
    puts [format "abstract: M6 left free between the supply straps, blocked from %.3f um to the pin edge" $band_bottom]
}
