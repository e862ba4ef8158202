source flow/common/load.tcl
source flow/common/scan.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/corvus_ske_strip/regions.tcl

# FIRST GLOBAL PLACEMENT
# Only to give the scan flops a place; the netlist changes after it.
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/corvus_ske/scan_stitch.tcl

# SPARES WHERE CHANGES LAND
# Functional changes land mostly in the register block, the search
# controller, the ring bridge and the spine's quarter registers, so each
# gets a cluster of its own at the centre of its registers, on top of the
# floorplan's pattern. The 1.3 change took spares from two pattern clusters
# 40 um apart around the register read path.
source flow/common/spares.tcl
set spare_fixed_only 1
set spare_mix {
    {inv   INVx2_ASAP7_75t_L   2}
    {nand2 NAND2x1_ASAP7_75t_L 1}
    {nor2  NOR2x1_ASAP7_75t_L  1}
    {and2  AND2x2_ASAP7_75t_L  1}
    {aoi21 AOI21x1_ASAP7_75t_L 1}
    {oai21 OAI21x1_ASAP7_75t_L 1}
    {xnor2 XNOR2x1_ASAP7_75t_L 1}
    {ao22  AO22x1_ASAP7_75t_L  1}
    {flop  SDFHx1_ASAP7_75t_L  1}
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spare_centres {}
foreach {label pattern} {regs u_regs.* search u_search.* bridge u_ring_bridge.* west u_spine.west_* east u_spine.east_*} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [scan_flops] {
    if {![string match $pattern [plain [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} { error "spares: no registers match $pattern" }
  lappend spare_centres [list $label [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
puts "spares: [spare_clusters $spare_centres $spare_mix 2] spare cells in [llength $spare_centres] clusters at the change sites"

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
