# INPUTS
foreach name {ARRIVAL_LIBS ARRIVAL_LEFS ARRIVAL_DEF ARRIVAL_SPEF ARRIVAL_SDC ARRIVAL_CLOCK ARRIVAL_CORNER ARRIVAL_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock arrival: $name is not set"
    exit 1
  }
}
foreach path [list {*}$::env(ARRIVAL_LIBS) {*}$::env(ARRIVAL_LEFS) $::env(ARRIVAL_DEF) $::env(ARRIVAL_SPEF) $::env(ARRIVAL_SDC)] {
  if {![file readable $path]} {
    puts "FAIL clock arrival: cannot read $path"
    exit 1
  }
}

# DESIGN AT THE CORNER
suppress_message STA 1212
foreach lib $::env(ARRIVAL_LIBS) { read_liberty $lib }
foreach lef $::env(ARRIVAL_LEFS) { read_lef $lef }
read_def $::env(ARRIVAL_DEF)
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# ARRIVALS
set clock $::env(ARRIVAL_CLOCK)
set label "clock arrival $clock $::env(ARRIVAL_CORNER)"
set found [::clock_arrival::sinks $clock]
if {[dict size $found] != 1} {
  puts "FAIL $label: [dict size $found] corners measured, not one"
  exit 1
}
set pins [lindex $found 1]
set mean [::clock_arrival::mean $pins]
set times [dict values $pins]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set reference [lindex [at_mean_arrival $clock] 3]
if {$reference eq "" || ![dict exists $pins $reference]} {
  puts "FAIL $label: at_mean_arrival names no register of $clock"
  exit 1
}
set at [dict get $pins $reference]

set report [open $::env(ARRIVAL_REPORT) w]
puts $report [format "%-60s %9s %9s" "register clock pin" "ps" "to mean"]
foreach {pin time} [lsort -stride 2 -index 1 -real $pins] {
  puts $report [format "%-60s %9.2f %+9.2f" [get_full_name $pin] $time [expr {$time - $mean}]]
}
close $report
puts [format "%s: %d registers, mean %.2f ps, %.2f to %.2f ps, spread %.2f ps; reference %s at %.2f ps (%+.2f)" \
  $label [dict size $pins] $mean $low $high [expr {$high - $low}] [get_full_name $reference] $at [expr {$at - $mean}]]
