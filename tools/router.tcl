# Router hook of the layout scripts (ROUTER_HOOK in tools.mk): the place-and-
# route tool's own commands, behind procedures that the scripts call.

# Opens, dead ends and other wiring faults of a routed design, which the
# detailed router's markers leave out. Returns their count.
proc wiring_faults {} {
    return [check_wiring]
}

# Repair closes the endpoints that can meet even while others miss, so that
# the misses left are the few that need the RTL.
proc close_reachable_ends {} {
    set_opt_config -close_reachable 1
}

# Placement and repair price the power of the registers' clock pins by
# their clocks, so that the registers behind one clock gate are placed
# together and the gated branches of the tree stay short.
proc price_clock_power {} {
    set_opt_config -area_per_power 1
}
