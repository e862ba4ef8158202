# PLACEMENT REGIONS OF THE STRIP
# As in the 2:1 top, the port registers, the spine registers and the ring
# are held at their places of the floorplan and the logic between them
# follows. The controller (search, coefficient generator, divider) and the
# register file are left to the placer: held in one channel of the 2:1 they
# lost 196 ps of setup.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set edge [expr {[[[ord::get_db] findMaster ske_tile] getWidth] / double($dbu)}]
set band 21.0
set margin 12.0
set centre [expr {$die_width / 2}]
set reach 16.0

# Database names escape the brackets of flattened names.
proc place_group {name patterns boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} { error "region $name: no cell matches $patterns" }
  puts "region $name: $count cells"
}

# PORT REGISTERS
# The sample port's registers in the west margin and the band's west end, at
# the sample pins; the skew word registers in the east margin and the band's
# east end, at the skew word pins.
place_group ingress {u_ingress.*} [list \
  [list 0 0 $margin $band] \
  [list $margin 0 [expr {$margin + $reach}] $band]]
place_group skew_word {u_search.skw_*} [list \
  [list [expr {$die_width - $margin - $reach}] 0 $die_width $band]]

# SPINE
# The centre register at W/2 in the band. Each quarter register stands in
# the band at the middle of the span of its four tiles' input pins, not at
# W/4 and 3W/4: the pins lie in the west part of every tile's edge, and at
# W/4 the west quarter was 183 um from tile 0's pins.
proc input_pin_span {tiles} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set xs {}
  foreach tile $tiles {
    foreach iterm [[$block findInst $tile] getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match stream_* $name] && ![string match coef_* $name] && $name ne "rst_n"} continue
      set box [$iterm getBBox]
      lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    }
  }
  if {![llength $xs]} { error "regions: no input pins on $tiles" }
  set xs [lsort -real $xs]
  return [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
}
set quarter_west [input_pin_span {u_tile_0 u_tile_1 u_tile_2 u_tile_3}]
set quarter_east [input_pin_span {u_tile_4 u_tile_5 u_tile_6 u_tile_7}]
puts [format "quarters at x = %.2f and %.2f um" $quarter_west $quarter_east]
place_group spine_centre {u_spine.centre_* u_spine.port_*} \
  [list [list [expr {$centre - $reach}] 0 [expr {$centre + $reach}] $band]]
# The quarters' regions are narrower and keep to the band's north part, so
# that every quarter register lies within 160 um of the farthest input pin
# of its tiles (the pins of four tiles span 267 um).
set quarter_reach 8.0
set quarter_south 6.0
place_group spine_west {u_spine.west_*} \
  [list [list [expr {$quarter_west - $quarter_reach}] $quarter_south [expr {$quarter_west + $quarter_reach}] $band]]
place_group spine_east {u_spine.east_*} \
  [list [list [expr {$quarter_east - $quarter_reach}] $quarter_south [expr {$quarter_east + $quarter_reach}] $band]]

# RING
# Ring node, bridge and both ring reset synchronizers in the band within
# ring_width of the ring pins, which stand on the south edge at RING_PIN_X:
# the ring_clk registers then stand close together on the tree (see the
# 2:1's regions).
set ring_x $::env(RING_PIN_X)
set ring_width 30.0
place_group ring {u_ring_node.* u_ring_bridge.* u_ring_reset_sync.* u_bridge_reset_sync.*} \
  [list [list [expr {$ring_x - $ring_width / 2}] 0 [expr {$ring_x + $ring_width / 2}] $band]]
