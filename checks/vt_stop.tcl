# FAULT
# With lost-undo, a swap back to SLVT does nothing, so every swap that
# breaks a floor stays in. The floors are still taken from the routed tile.
set fault $::env(VT_STOP_FAULT)
if {$fault eq "lost-undo"} {
    rename replace_cell swap_master
    proc replace_cell {inst master} {
        if {[string match *_SL $master]} return
        swap_master $inst $master
    }
} elseif {$fault ne "none"} {
    error "vt stop trial: unknown fault $fault"
}

# STAGE
source flow/ske_tile/vt.tcl
