# INPUTS
foreach name {HOLD_LIBS HOLD_LEFS HOLD_DEF HOLD_SPEF HOLD_SDC HOLD_BUFFERS HOLD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL hold paths: $name is not set"
    exit 1
  }
}
foreach path [list {*}$::env(HOLD_LIBS) {*}$::env(HOLD_LEFS) $::env(HOLD_DEF) $::env(HOLD_SPEF) $::env(HOLD_SDC) $::env(HOLD_BUFFERS)] {
  if {![file readable $path]} {
    puts "FAIL hold paths: cannot read $path"
    exit 1
  }
}

# DESIGN AT THE FAST CORNER
suppress_message STA 1212
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

file delete $::env(HOLD_REPORT)
set slacks {}
proc section {title} {
  set report [open $::env(HOLD_REPORT) a]
  puts $report "\n== $title\n"
  close $report
}
proc paths {label} {
  report_checks -path_delay min -from [get_ports smp_*] -group_path_count 2 -format full_clock_expanded \
    -digits 1 >> $::env(HOLD_REPORT)
  set worst [lindex [find_timing_paths -path_delay min -from [get_ports smp_*]] 0]
  lappend ::slacks $label [format %.1f [get_property $worst slack]]
}

# REFERENCE OF THE SAMPLE PORTS
set reference [at_mean_arrival clk]
set reference_pin [lindex $reference [expr {[lsearch $reference -reference_pin] + 1}]]
section "input delays of smp_* refer to [get_full_name $reference_pin] (at_mean_arrival clk)"
report_checks -path_delay min -to $reference_pin -format full_clock_expanded -digits 1 -unconstrained >> $::env(HOLD_REPORT)

# WITH THE BUFFERS, EXTRACTED
section "extracted parasitics, with the hold buffers"
paths "extracted, with the buffers"

# WITH AND WITHOUT THE BUFFERS, ESTIMATED
# The buffers are removed in this session only. Parasitics are then
# estimated from the placement for both reports, so that the buffers alone
# make the difference.
set buffers {}
set list [open $::env(HOLD_BUFFERS)]
while {[gets $list line] >= 0} {
  lassign [split $line \t] group name
  if {$group eq "sample inputs to u_ingress"} {
    lappend buffers [get_cells $name]
  }
}
close $list
if {![llength $buffers]} {
  puts "FAIL hold paths: no sample input buffers in $::env(HOLD_BUFFERS)"
  exit 1
}
estimate_parasitics -placement
section "estimated parasitics, with the hold buffers"
paths "estimated, with the buffers"
remove_buffers $buffers
estimate_parasitics -placement
section "estimated parasitics, without the [llength $buffers] sample input hold buffers"
paths "estimated, without the buffers"

foreach {label slack} $slacks {
  puts "hold paths: worst hold slack from smp_* at the fast corner, $label: $slack ps"
}
