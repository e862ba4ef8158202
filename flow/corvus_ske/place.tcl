source flow/common/load.tcl
source flow/common/scan.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source [file join [file dirname [info script]] regions.tcl]

# FIRST GLOBAL PLACEMENT
# Only to give the scan flops a place; the netlist changes after it.
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# TIMING-DRIVEN GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# PORT BUFFERS AND ELECTRICAL REPAIR
# repair_design also builds the buffer tree of scan_en.
estimate_parasitics -placement
buffer_ports
repair_design

# LEGALIZATION AND TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose

# New cells take their supplies.
global_connect

# REPORTS
estimate_parasitics -placement
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/hold_fast.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns -max >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_tns -min >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area >> $reports/summary.rpt
report_cell_usage > $reports/cell_usage.rpt
puts [exec cat $reports/summary.rpt]

# SAVE
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
