# INPUTS
foreach name {PERIOD_LIBS PERIOD_LEFS PERIOD_SDC PERIOD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL period paths: $name is not set"
    exit 1
  }
}
set inputs [list {*}$::env(PERIOD_LIBS) {*}$::env(PERIOD_LEFS) $::env(PERIOD_SDC)]
foreach name {PERIOD_DB PERIOD_DEF PERIOD_SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { lappend inputs $::env($name) }
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "FAIL period paths: cannot read $path"
    exit 1
  }
}

suppress_message STA 1212
foreach lib $::env(PERIOD_LIBS) { read_liberty $lib }
if {[info exists ::env(PERIOD_DB)] && $::env(PERIOD_DB) ne ""} {
  read_db $::env(PERIOD_DB)
} else {
  foreach lef $::env(PERIOD_LEFS) { read_lef $lef }
  read_def $::env(PERIOD_DEF)
}

set routed [expr {[info exists ::env(PERIOD_SPEF)] && $::env(PERIOD_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
  read_sdc $::env(PERIOD_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(PERIOD_SPEF)
} else {
  read_sdc $::env(PERIOD_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# One path to each endpoint below the bound (0 or PERIOD_SLACK_MAX ps), with
# every pin on it.
set bound [expr {[info exists ::env(PERIOD_SLACK_MAX)] && $::env(PERIOD_SLACK_MAX) ne "" ? $::env(PERIOD_SLACK_MAX) : 0}]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $bound -format full -fields {input_pin fanout} -digits 2 > $::env(PERIOD_REPORT)
puts "period paths: [expr {$routed ? {routed} : {placed}}] worst setup slack [format %.2f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
