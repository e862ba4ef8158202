set ::clock_tree_built 1
source flow/common/load.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TIMING_SPEF_DIR)/$::env(DESIGN_NAME).$corner.spef
}
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Worst slack of the paths between two pin sets, in ps, or "none".
proc worst {corner delay args} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} { return none }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# LEAF OF THE NEW REGISTER
# Every register on the leaf, the paths it launches and captures at SS
# (setup) and FF (hold).
set leaf [get_nets $::env(ECO_LEAF)]
set registers {}
foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
    lappend registers [get_cells -of_objects $pin]
}
set data {}
foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $pin is_clock] || [get_property $pin name] in {SE SI CLK}} continue
        lappend data $pin
    }
}
puts "leaf timing: $::env(ECO_LEAF), [llength $registers] registers"
foreach {label delay corner} {setup max slow hold min fast} {
    puts "leaf timing: $label launched [worst $corner $delay -from $registers], captured [worst $corner $delay -to $data]"
}

# NEW REGISTER INTO THE HYPOTHESES
if {[info exists ::env(ECO_REGISTER)] && $::env(ECO_REGISTER) ne ""} {
    set register [get_cells $::env(ECO_REGISTER)]
    set targets [get_pins $::env(ECO_TARGETS)]
    foreach {label delay corner} {setup max slow hold min fast} {
        puts "new register: $label into [llength $targets] pins [worst $corner $delay -from $register -to $targets], captured [worst $corner $delay -to [get_pins -of_objects $register -filter {name == D}]]"
    }
    report_checks -corner fast -path_delay min -from $register -to $targets -format full_clock_expanded -digits 1
}
