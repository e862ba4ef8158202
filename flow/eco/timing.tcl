set ::clock_tree_built 1
source flow/common/load.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TIMING_SPEF_DIR)/$::env(DESIGN_NAME).$corner.spef
}
set_propagated_clock [all_clocks]

# The port budgets take the tree's mean arrival, so the SDC is read again
# once the tree is propagated.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# NET TIMING
# The worst setup slack through each net's driver and its latest arrival,
# and the required time at each register's data pins, in ps at the slow corner, for
# the patch program's choices.
set channel [open $::env(TIMING_OUT) w]
puts $channel "# net NAME slack_ps arrival_ps | required REGISTER/PIN required_ps"
foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $drivers] != 1} continue
    set slack [get_property $drivers slack_max]
    set arrival [get_property $drivers arrival_max_rise]
    set fall [get_property $drivers arrival_max_fall]
    if {$fall ne "" && ($arrival eq "" || $fall > $arrival)} { set arrival $fall }
    if {$slack eq "" || $arrival eq "" || abs($slack) > 1e6 || abs($arrival) > 1e6} continue
    puts $channel "net [get_full_name $net] [format %.1f $slack] [format %.1f $arrival]"
}
# Each path group (a clock, or a max-delay exception) gives its own worst
# path to an endpoint; the earliest required time stands.
set required [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set time [get_property $path required]
    if {![dict exists $required $pin] || $time < [dict get $required $pin]} {
        dict set required $pin $time
    }
}
dict for {pin time} $required {
    puts $channel "required $pin [format %.1f $time]"
}
close $channel
