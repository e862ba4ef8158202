# SCAN CHAINS BY LOCATION
# Chains 0 to 7 come out of u_tile_7 and pass a segment of the top's own clk
# flops before their scan_out port. Chain 8 holds the ring_clk flops between
# scan_in[8] and scan_out[8]. Flops are ordered along a serpentine over
# columns of the die and the clk flops are cut into eight equal segments.
set block [ord::get_db_block]
set column_width [expr {10.8 * [$block getDefUnits]}]

# Database names escape the brackets of flattened names and timing names
# do not, so both are compared without escapes.
proc plain {name} {
  string map {\\ {}} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {insts column_width} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set column [expr {int($x / $column_width)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# A flop whose D input comes from the other clock domain (a synchronizer's
# first stage or a crossing's receiver) must not end a chain.
proc fed_from {inst other} {
  foreach cell [get_fanin -to [get_pins "[plain [$inst getName]]/D"] -startpoints_only -only_cells] {
    if {[dict exists $other [plain [get_full_name $cell]]]} {
      return 1
    }
  }
  return 0
}

proc safe_end {flops other} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $flops $index]
    if {![fed_from $inst $other]} {
      return [concat [lreplace $flops $index $index] [list $inst]]
    }
  }
  error "no flop of the segment may end a chain"
}

proc stitch {head flops port} {
  [[lindex $flops 0] findITerm SI] connect $head
  for {set index 1} {$index < [llength $flops]} {incr index} {
    [[lindex $flops $index] findITerm SI] connect [output_net [lindex $flops $index-1]]
  }
  set old [$port getNet]
  $port disconnect
  $port connect [output_net [lindex $flops end]]
  return $old
}

# FLOPS BY CLOCK
set core_names [dict create]
foreach cell [all_registers -clock clk -edge_triggered] {
  dict set core_names [plain [get_full_name $cell]] 1
}
set ring_names [dict create]
foreach cell [all_registers -clock ring_clk -edge_triggered] {
  dict set ring_names [plain [get_full_name $cell]] 1
}
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $ring_names [plain [$inst getName]]]} {
    lappend ring_flops $inst
  } elseif {[dict exists $core_names [plain [$inst getName]]]} {
    lappend core_flops $inst
  } else {
    error "scan flop [$inst getName] has no clock"
  }
}

# CHAINS 0 TO 7
set tile [$block findInst u_tile_7]
set ordered [serpentine $core_flops $column_width]
set count [llength $ordered]
for {set chain 0} {$chain < 8} {incr chain} {
  set segment [lrange $ordered [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
  set segment [safe_end $segment $ring_names]
  set head [[$tile findITerm "scan_out\[$chain\]"] getNet]
  stitch $head $segment [$block findBTerm "scan_out\[$chain\]"]
  puts "scan chain $chain: u_tile_7 then [llength $segment] top flops, ending at [[lindex $segment end] getName]"
}

# CHAIN 8
set ring_flops [safe_end [serpentine $ring_flops $column_width] $core_names]
set scan_in [$block findBTerm "scan_in\[8\]"]
set head [$scan_in getNet]
if {$head eq "NULL"} {
  set head [odb::dbNet_create $block scan_in_8]
  $scan_in connect $head
}
set tied [stitch $head $ring_flops [$block findBTerm "scan_out\[8\]"]]

# The RTL ties scan_out[8] low; that tie cell now drives nothing.
if {$tied ne "NULL"} {
  foreach pin [$tied getITerms] {
    set driver [$pin getInst]
    if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
}
puts "scan chain 8: [llength $ring_flops] ring flops, ending at [[lindex $ring_flops end] getName]"
