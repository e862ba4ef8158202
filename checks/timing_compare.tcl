# INPUTS
foreach name {COMPARE_LIBS COMPARE_DB COMPARE_SDC COMPARE_SPEF COMPARE_REPORT COMPARE_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL timing compare: $name is not set"
    exit 1
  }
}
foreach path [list {*}$::env(COMPARE_LIBS) $::env(COMPARE_DB) $::env(COMPARE_SDC) $::env(COMPARE_SPEF)] {
  if {![file readable $path]} {
    puts "FAIL timing compare: cannot read $path"
    exit 1
  }
}

# DESIGN
suppress_message STA 1212
foreach lib $::env(COMPARE_LIBS) { read_liberty $lib }
read_db $::env(COMPARE_DB)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(COMPARE_SPEF)

# WORST ENDPOINTS
# One path to each of the worst endpoints, with the clock paths expanded, so
# that launch clock, data and capture clock can be told apart.
report_checks -path_delay max -group_path_count $::env(COMPARE_PATHS) -endpoint_path_count 1 \
  -format full_clock_expanded -digits 2 > $::env(COMPARE_REPORT)
puts "timing compare: worst setup slack [format %.2f [worst_slack -max]] ps with [file tail $::env(COMPARE_SPEF)]"
