set mode $::env(FLAT_MODE)
set corners {slow fast}
source [file join [file dirname [info script]] flat_load.tcl]

# SETUP AT SLOW, HOLD AT FAST
set failed 0
foreach {corner side check} {slow max setup fast min hold} {
  set report $reports/timing.$mode.$corner.$check.rpt
  report_checks -corner $corner -path_delay $side -group_path_count 10 -format full_clock_expanded > $report

  set worst [lindex [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    puts "FAIL flat timing $mode $corner $check: no constrained path$parasitics"
    set failed 1
    continue
  }
  set slack [get_property $worst slack]
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$slack < 0} { set failed 1 }
  puts [format "%s flat timing %s %s %s: worst slack %+.1f ps, %s to %s%s" \
    $verdict $mode $corner $check $slack $from $to $parasitics]
}

exit $failed
