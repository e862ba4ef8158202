# SCAN CHAINS BY LOCATION
# Chains 0 to 7 come out of u_tile_7 and pass a segment of the top's own clk
# flops before their scan_out port. Chain 8 holds the ring_clk flops between
# scan_in[8] and scan_out[8].
set block [ord::get_db_block]
set column_width 10.8
set first_stages {*_sync.meta*}
set port_buffer BUFx4_ASAP7_75t_L

# Database names escape the brackets of flattened names and timing names
# do not, so both are compared without escapes.
proc plain {name} {
  string map {\\ {}} $name
}

# FLOPS BY CLOCK
set ring_names [dict create]
foreach cell [all_registers -clock ring_clk -edge_triggered] {
  dict set ring_names [plain [get_full_name $cell]] 1
}
set core_flops {}
set ring_flops {}
foreach inst [scan_flops] {
  if {[dict exists $ring_names [plain [$inst getName]]]} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# CHAINS 0 TO 7
# The tile's chain output gets a net of its own, which heads the segment.
# Each band is run from east to west, so that the segment ends near the
# scan_out ports at the south-west; the long link is then the one from the
# tile, which has the whole period, not the one to the port.
set tile [$block findInst u_tile_7]
set chain 0
foreach segment [scan_order_bands $core_flops 8 $column_width] {
  set tile_out [$tile findITerm "scan_out\[$chain\]"]
  set head [odb::dbNet_create $block "scan_segment_$chain"]
  $tile_out disconnect
  $tile_out connect $head
  set segment [scan_fix_tail [lreverse $segment] $first_stages]
  scan_stitch $head $segment "scan_out\[$chain\]" $port_buffer
  puts "scan chain $chain: u_tile_7, then [llength $segment] top flops ending at [[lindex $segment end] getName]"
  incr chain
}

# CHAIN 8
set scan_in [$block findBTerm "scan_in\[8\]"]
set head [$scan_in getNet]
if {$head eq "NULL"} {
  set head [odb::dbNet_create $block scan_in_8]
  $scan_in connect $head
}
set segment [scan_fix_tail [lindex [scan_order_bands $ring_flops 1 $column_width] 0] $first_stages]
scan_stitch $head $segment "scan_out\[8\]" $port_buffer
puts "scan chain 8: [llength $segment] ring flops ending at [[lindex $segment end] getName]"
