set mode func
set corner $::env(FLAT_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] flat_load.tcl]

# LATENCY AT EVERY FLOP
# The derate is taken off, so that each latency is the nominal one and no
# skew holds the spread between early and late.
unset_timing_derate
set clock $::env(FLAT_CLOCK)
set latencies {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency] || $latency > 1e6} { error "no arrival of $clock at $name" }
  set level top
  if {[regexp {^([^/]+)/} $name -> head] && $head in $copies} { set level $head }
  dict lappend latencies $level $latency
}
foreach level [concat top $copies] {
  if {![dict exists $latencies $level]} { error "$clock reaches no flop in $level" }
}

# INSERTION AND SKEW
set all [concat {*}[dict values $latencies]]
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
set skew [expr {$latest - $earliest}]

set channel [open $reports/clock_tree.$corner.rpt w]
puts $channel [format "%-10s %6s %9s %9s %7s" level flops "min (ps)" "max (ps)" "skew"]
set tile_skew -1
foreach level [concat top $copies] {
  set values [dict get $latencies $level]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $channel [format "%-10s %6d %9.1f %9.1f %7.1f" $level [llength $values] $low $high [expr {$high - $low}]]
  if {$level ne "top" && $high - $low > $tile_skew} {
    set tile_skew [expr {$high - $low}]
    set worst_tile $level
  }
}
puts $channel [format "%-10s %6d %9.1f %9.1f %7.1f" all [llength $all] $earliest $latest $skew]
close $channel

# VERDICT
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set tile_skew_limit $::env(CLOCK_TILE_SKEW_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set figures [format "insertion %.1f to %.1f ps, skew %.1f ps in %s, %.1f ps overall, %d flops%s" \
  $earliest $latest $tile_skew $worst_tile $skew [llength $all] $parasitics]

if {$corner ne $::env(CLOCK_TREE_CORNER)} {
  puts "clock tree $corner, not judged: $figures"
  exit 0
}
set over {}
if {$latest > $insertion_limit} { lappend over "insertion over $insertion_limit ps" }
if {$tile_skew > $tile_skew_limit} { lappend over "tile skew over $tile_skew_limit ps" }
if {$skew > $skew_limit} { lappend over "skew over $skew_limit ps" }
if {[llength $over]} {
  puts "FAIL clock tree $corner: $figures ([join $over {, }])"
  exit 1
}
puts "PASS clock tree $corner: $figures (limits $insertion_limit, $tile_skew_limit and $skew_limit ps)"
