# Clock arrival at the sample port's registers against the mean arrival at
# the core clock's registers, which the port budgets count from. One corner
# a session with its own extracted parasitics, since a pin's arrival does
# not name its corner.
source flow/common/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ARRIVAL_SPEF_DIR)/corvus_ske.$corner.spef
}

set limit $::env(SAMPLE_ARRIVAL_LIMIT)
set status 0
foreach corner $::env(CORNERS) {
  set mean [mean_clock_arrival clk $corner]
  set arrivals {}
  foreach cell [get_cells u_ingress.*] {
    if {![get_property [get_lib_cells -of $cell] is_sequential]} continue
    set pin [get_pins -of $cell -filter "name==CLK"]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    puts "FAIL sample arrival: no sample port registers (u_ingress.*)"
    exit 1
  }
  set arrivals [lsort -real $arrivals]
  set early [expr {$mean - [lindex $arrivals 0]}]
  set late [expr {[lindex $arrivals end] - $mean}]
  set worst [expr {max(abs($early), abs($late))}]
  puts [format "sample arrival %s: %d registers at %.1f to %.1f ps, mean of the clock's registers %.1f ps, worst %.1f ps from it (at most %s)" \
    $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean $worst $limit]
  if {$worst > $limit} { set status 1 }
}
if {$status} {
  puts "FAIL sample arrival: a sample port register lies more than $limit ps from the mean arrival"
  exit 1
}
puts "PASS sample arrival: every sample port register within $limit ps of the mean arrival at every corner"
