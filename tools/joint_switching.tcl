set view $::env(JOINT_VIEW)
set label $view
set joint_reports $::env(JOINT_REPORTS)
file mkdir $joint_reports
set tile $::env(FLAT_TILE)
set tile_spef $::env(FLAT_TILE_SPEF)

proc fail {message} {
  puts "FAIL joint switching $::label: $message"
  exit 1
}

# Copy of the tile under a one-instance top, with the tile's own ports.
proc write_wrapper {netlist tile copy path} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set start [string first "module $tile (" $text]
  if {$start < 0} { fail "no module $tile in $netlist" }
  set header [string range $text $start [string first "endmodule" $text $start]]
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $header]
  set ports [lmap declaration $declarations { lindex [string trimright $declaration ";"] end }]
  if {![llength $ports]} { fail "no port declared in $tile" }
  set channel [open $path w]
  puts $channel "module joint_copy ([join $ports {, }]);"
  foreach declaration $declarations { puts $channel "  [string trim $declaration]" }
  puts $channel "  $tile $copy ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
  puts $channel "endmodule"
  close $channel
}

# DESIGN
# tile-db and tile-verilog load the tile as its final stage does. copy puts
# the same netlist and parasitics under one instance. flat is the flat
# check's design of both levels. JOINT_PARASITICS=0 times the tile without
# wire parasitics, except in flat.
set corners {slow fast}
set ideal_clock [expr {[info exists ::env(JOINT_IDEAL_CLOCK)] && $::env(JOINT_IDEAL_CLOCK) eq "1"}]
if {!$ideal_clock} {
  set ::clock_tree_built 1
}
set with_parasitics [expr {![info exists ::env(JOINT_PARASITICS)] || $::env(JOINT_PARASITICS) ne "0"}]
switch $view {
  tile-db - tile-verilog {
    set ::env(CORNERS) $corners
    set ::env(DESIGN_NAME) $tile
    if {$view eq "tile-db"} {
      set ::env(INPUT_DB) $::env(JOINT_TILE_DB)
    } else {
      set ::env(INPUT_NETLIST) $::env(FLAT_TILE_NETLIST)
    }
    source flow/common/load.tcl
    if {!$::ideal_clock} {
      set_propagated_clock [all_clocks]
    } else {
      unset_propagated_clock [all_clocks]
    }
    if {$with_parasitics} {
      foreach corner $corners {
        read_spef -corner $corner [string map [list CORNER $corner] $tile_spef]
      }
    }
    set copies [list ""]
  }
  copy {
    set copy $::env(JOINT_COPY)
    set label "copy $copy"
    set wrapper $joint_reports/copy.$copy.v
    write_wrapper $::env(FLAT_TILE_NETLIST) $tile $copy $wrapper
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
      }
    }
    read_verilog $::env(FLAT_TILE_NETLIST)
    read_verilog $wrapper
    link_design -hier joint_copy
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {!$::ideal_clock} {
      set_propagated_clock [all_clocks]
    } else {
      unset_propagated_clock [all_clocks]
    }
    if {$with_parasitics} {
      foreach corner $corners {
        read_spef -corner $corner -path $copy [string map [list CORNER $corner] $tile_spef]
      }
    }
    set copies [list $copy]
  }
  flat {
    set mode func
    source checks/flat_load.tcl
  }
  estimate {
    # A placed tile's netlist and its parasitics estimated from the
    # placement, one SPEF a corner, for the copy view.
    set ::env(CORNERS) $corners
    set ::env(DESIGN_NAME) $tile
    set ::env(INPUT_DB) $::env(JOINT_TILE_DB)
    source flow/common/load.tcl
    estimate_parasitics -placement -spef_file $joint_reports/estimate.spef
    write_verilog $::env(FLAT_TILE_NETLIST)
    foreach corner $corners {
      set written $joint_reports/estimate_$corner.spef
      if {![file exists $written]} { fail "no estimate written for $corner" }
      file rename -force $written [string map [list CORNER $corner] $tile_spef]
    }
    puts "joint estimate: netlist and parasitics of $::env(JOINT_TILE_DB) written"
    exit 0
  }
  default {
    fail "unknown view, expected tile-db, tile-verilog, copy, flat or estimate"
  }
}

set loops [get_pins -hierarchical $::env(JOINT_ENDPOINTS)]
if {![llength $loops]} { fail "no endpoint matches $::env(JOINT_ENDPOINTS)" }
set enables [get_pins -hierarchical $::env(JOINT_ENABLES)]
if {![llength $enables]} { fail "no enable matches $::env(JOINT_ENABLES)" }
set endpoint $::env(JOINT_ENDPOINT)
if {!$with_parasitics && $view ne "flat"} {
  append label " without parasitics"
}
set report_name [string map {" " .} $label]

# PATHS
proc worst_path {args} {
  set paths [find_timing_paths -corner slow -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { fail "no constrained path $args" }
  return [lindex $paths 0]
}

# Each cell of a path as its input pin, output pin and delay.
proc stages {path} {
  set result {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[llength $previous]} {
      lassign $previous from time
      set cell [get_cells -of_objects $pin]
      if {[get_property $from direction] eq "input" && [get_property $pin direction] eq "output"
          && [get_full_name [get_cells -of_objects $from]] eq [get_full_name $cell]} {
        lappend result [list $cell $from $pin [expr {$arrival - $time}]]
      }
    }
    set previous [list $pin $arrival]
  }
  return $result
}

# Input pins of a cell that share a net, as groups such as A1+B1.
proc shared_inputs {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict lappend pins [get_full_name $net] [get_property $pin lib_pin_name]
    }
  }
  set groups {}
  dict for {net names} $pins {
    if {[llength $names] > 1} { lappend groups [join [lsort $names] +] }
  }
  return $groups
}

proc describe_inputs {cell} {
  set groups [shared_inputs $cell]
  if {[llength $groups]} {
    return "one net on [join $groups {, }]"
  }
  set nets [lmap pin [get_pins -of_objects $cell -filter "direction==input"] {
    string cat [get_property $pin lib_pin_name] = [get_name [get_nets -of_objects $pin]]
  }]
  return "inputs on separate nets ([join $nets {, }])"
}

# Path through the same pins as another, timed as the timer stands now.
proc same_path {path} {
  set pins [lmap point [get_property $path points] { get_property $point pin }]
  set through {}
  foreach pin [lrange $pins 1 end-1] {
    lappend through -through $pin
  }
  return [worst_path -from [get_cells -of_objects [lindex $pins 0]] {*}$through -to [lindex $pins end]]
}

# MODEL AS LOADED, ON AND OFF
# One session times the model as the design was loaded, then on, then off,
# so that all figures come from one design and one set of parasitics.
foreach {setting state} {loaded "as loaded" 1 on 0 off} {
  if {$setting ne "loaded"} {
    set_joint_inputs $setting
  }
  set prefix "joint $label model $state"

  set loop [worst_path -to $loops]
  set enable [worst_path -to $enables]
  set worst [expr {[get_property $enable slack] < [get_property $loop slack] ? $enable : $loop}]
  set file_name $joint_reports/$report_name.[string map {" " _} $state]
  report_checks -corner slow -path_delay max -to [get_property $worst endpoint] -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 2 > $file_name.worst.rpt
  report_checks -corner slow -path_delay max -to [get_property $enable endpoint] -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 2 > $file_name.enable.rpt
  puts [format "%s: worst accumulator setup slack %+.1f ps, %s to %s" $prefix \
    [get_property $loop slack] [get_full_name [get_property $loop startpoint]] [get_full_name [get_property $loop endpoint]]]
  puts [format "%s: worst high-gate enable setup slack %+.1f ps, %s to %s" $prefix \
    [get_property $enable slack] [get_full_name [get_property $enable startpoint]] [get_full_name [get_property $enable endpoint]]]
  puts [format "%s: worst setup slack of loops and enables %+.1f ps at %s" $prefix \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]

  set reference {}
  foreach copy $copies {
    set pin [get_pins -quiet [expr {$copy eq "" ? $endpoint : "$copy/$endpoint"}]]
    if {$pin eq ""} { fail "no endpoint $endpoint in [expr {$copy eq "" ? $tile : $copy}]" }
    set path [worst_path -to $pin]
    puts [format "%s: endpoint slack %+.1f ps at %s, from %s" $prefix \
      [get_property $path slack] [get_full_name $pin] [get_full_name [get_property $path startpoint]]]
    if {![llength $reference] || [get_property $path slack] < [get_property [lindex $reference 0] slack]} {
      set reference [list $path $copy]
    }
  }
  lassign $reference path copy

  switch $setting {
    1 {
      set model_path $path
      report_checks -corner slow -path_delay max -to [get_property $path endpoint] -format full_clock_expanded \
        -fields {input_pin slew cap} -digits 2 > $joint_reports/$report_name.on.endpoint.rpt
      set listed {}
      foreach stage [concat [stages $worst] [stages $path]] {
        lassign $stage cell from to
        set groups [shared_inputs $cell]
        if {[llength $groups] && [get_full_name $cell] ni $listed} {
          lappend listed [get_full_name $cell]
          puts [format "%s: path cell %s (%s) %s to %s, one net on %s" $prefix [get_full_name $cell] \
            [get_property $cell ref_name] [get_property $from lib_pin_name] [get_property $to lib_pin_name] [join $groups {, }]]
        }
      }
    }
    0 {
      # The endpoint path of the worst copy with the model on, against the
      # same pins with it off. A cell counts from 0.5 ps, which leaves out
      # the slew that a charged cell hands to the next.
      set delays {}
      foreach stage [stages [same_path $model_path]] {
        dict set delays [get_full_name [lindex $stage 2]] [lindex $stage 3]
      }
      set charged 0
      set total 0.0
      foreach stage [stages $model_path] {
        lassign $stage cell from to delay
        set extra [expr {$delay - [dict get $delays [get_full_name $to]]}]
        if {$extra > 0.5} {
          incr charged
          set total [expr {$total + $extra}]
          puts [format "joint %s model on: charges %s (%s) %s to %s %+.1f ps, %s" $label \
            [get_full_name $cell] [get_property $cell ref_name] [get_property $from lib_pin_name] \
            [get_property $to lib_pin_name] $extra [describe_inputs $cell]]
        }
      }
      puts [format "joint %s model on: %.1f ps charged in %d %s on the path to %s" $label $total $charged \
        [expr {$charged == 1 ? "cell" : "cells"}] [get_full_name [get_property $model_path endpoint]]]
    }
  }
}
