set ::clock_tree_built 1
source flow/common/load.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS_DIR)/reports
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
write_verilog -remove_cells [lsort -unique $physical_cells] $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# values, typical too. Each corner's file is read back for its own timing.
# Extraction refuses a layout with shorts, and then only the area is given.
file delete $reports/summary.rpt $reports/latency.rpt
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  puts "final: no parasitics, $message"
} else {
  foreach corner $::env(SPEF_CORNERS) {
    write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$corner.spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$corner.spef
  }

  # REPORTS
  foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/$corner.setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/$corner.hold.rpt
    report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $reports/latency.rpt
    set setup [format %.2f [worst_slack -corner $corner -max]]
    set hold [format %.2f [worst_slack -corner $corner -min]]
    set channel [open $reports/summary.rpt a]
    puts $channel "$corner corner: worst setup slack $setup, worst hold slack $hold"
    close $channel
  }
  report_worst_slack -max >> $reports/summary.rpt
  report_tns -max >> $reports/summary.rpt
  report_worst_slack -min >> $reports/summary.rpt
  report_tns -min >> $reports/summary.rpt
  report_clock_skew -digits 1 > $reports/skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
}
report_design_area >> $reports/summary.rpt
foreach line [split [string trim [exec cat $reports/summary.rpt]] "\n"] {
  puts "final: $line"
}
