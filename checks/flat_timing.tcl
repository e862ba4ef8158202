set mode $::env(FLAT_MODE)
set corners {slow fast}
source [file join [file dirname [info script]] flat_load.tcl]

# SETUP AT SLOW, HOLD AT FAST
# Beside the verdict, the worst of the first thousand endpoints of each group
# is sorted by where its path lies, so that a miss inside the tiles is told
# apart from one between the levels or in the top alone.
set failed 0
set summary [open $reports/timing.$mode.summary.rpt w]
puts $summary [format "%-6s %-6s %-15s %8s %8s  %s" corner check paths worst failing "worst path"]
foreach {corner side check} {slow max setup fast min hold} {
  report_checks -corner $corner -path_delay $side -group_path_count 10 -format full_clock_expanded \
    > $reports/timing.$mode.$corner.$check.rpt

  set ends [find_timing_paths -corner $corner -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "FAIL flat timing $mode $corner $check: no constrained path$parasitics"
    set failed 1
    continue
  }

  set classes {}
  foreach end $ends {
    set slack [get_property $end slack]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set levels [lmap pin [list $from $to] { expr {[regexp {^([^/]+)/} $pin -> head] && $head in $copies ? $head : "top"} }]
    if {[lindex $levels 0] ne [lindex $levels 1]} {
      set class "between levels"
    } elseif {[lindex $levels 0] eq "top"} {
      set class "top"
    } else {
      set class "within a tile"
    }
    if {![dict exists $classes $class]} { dict set classes $class [list $slack 0 "$from to $to"] }
    if {$slack < 0} { dict set classes $class [lreplace [dict get $classes $class] 1 1 [expr {[lindex [dict get $classes $class] 1] + 1}]] }
  }
  dict for {class figures} $classes {
    lassign $figures slack count path
    puts $summary [format "%-6s %-6s %-15s %8.1f %8d  %s" $corner $check $class $slack $count $path]
  }

  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$slack < 0} { set failed 1 }
  puts [format "%s flat timing %s %s %s: worst slack %+.1f ps, %s to %s%s" \
    $verdict $mode $corner $check $slack $from $to $parasitics]
}
close $summary

exit $failed
