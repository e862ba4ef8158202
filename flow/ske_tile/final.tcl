set ::clock_tree_built 1
source flow/common/load.tcl
set_propagated_clock [all_clocks]

set final $::env(STAGE_DIR)
set reports $final/reports
file mkdir $reports

# NETLIST
# Taps, decaps and fillers have no function and stay out of the netlist.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach pattern $::env(PHYSICAL_CELLS) {
            if {[string match $pattern [$master getName]]} { lappend physical_cells [$master getName] }
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $final/ske_tile.v
write_def $final/ske_tile.def
write_db $final/ske_tile.odb

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# values, typical too. Each corner's file is read back for its own timing.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(SPEF_CORNERS) {
    write_spef $final/ske_tile.$corner.spef
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $final/ske_tile.$corner.spef
}

# REPORTS
file delete $reports/summary.rpt $reports/latency.rpt
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/$corner.setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/$corner.hold.rpt
    regexp {(-?[0-9.]+)\s+slack} [exec cat $reports/$corner.setup.rpt] -> setup
    regexp {(-?[0-9.]+)\s+slack} [exec cat $reports/$corner.hold.rpt] -> hold
    set channel [open $reports/summary.rpt a]
    puts $channel "$corner corner: worst setup slack $setup, worst hold slack $hold"
    close $channel
}
report_tns >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
foreach corner $::env(CORNERS) {
    report_clock_latency -corner $corner -digits 1 >> $reports/latency.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach line [split [string trim [exec cat $reports/summary.rpt]] "\n"] {
    puts "tile: $line"
}
