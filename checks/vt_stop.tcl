# FAULT
# With lost-undo, a swap back to SLVT does nothing, so every swap that
# breaks a floor stays in. With hold-loss, the stage's first swap to LVT
# also turns the cells of the worst hold path to SLVT, as a swap that lands
# on the wrong cells would, and the undo restores only the swapped cell.
# The floors are still taken from the routed tile in both.
set fault $::env(VT_STOP_FAULT)
if {$fault ni {lost-undo hold-loss none}} {
    error "vt stop trial: unknown fault $fault"
}
set floors_reported 0
set hold_lost 0
rename replace_cell swap_master

proc replace_cell {inst master} {
    global fault floors_reported hold_lost

    # The stage has set its floors before its first swap.
    if {!$floors_reported} {
        puts [format "vt stop trial: floors setup %.2f, hold %.2f" $::floor $::hold_floor]
        set floors_reported 1
    }

    if {$fault eq "lost-undo" && [string match *_SL $master]} return
    swap_master $inst $master
    if {$fault eq "hold-loss" && !$hold_lost && ![string match *_SL $master]} {
        lose_hold
        set hold_lost 1
    }
}

# The launching register and the data cells of the worst hold path, but not
# the clock tree ahead of it.
proc lose_hold {} {
    set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set data 0
    set faster {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq $start} { set data 1 }
        if {!$data || [get_property $pin direction] ne "output" || ![string match */* [get_full_name $pin]]} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^(\w+)_ASAP7_75t_[LR]$} $master -> base]} continue
        if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]] == 0} continue
        swap_master $cell ${base}_ASAP7_75t_SL
        lappend faster [get_full_name $cell]
    }
    puts [format "vt stop trial: hold-loss put SLVT on %d cells of the path to %s, worst hold slack %.2f to %.2f" \
        [llength $faster] [get_full_name [get_property $path endpoint]] $slack [worst_slack -min]]
}

# STAGE
source flow/ske_tile/vt.tcl
