# PLACEMENT REGIONS
# The placer strings the spine registers out along the spine and pulls the
# ring node towards the register file, so their flops are held in the places
# of the floorplan and the logic between them follows. The controller and
# the register file are left to the placer: held in the spine east of the
# centre they lost 220 ps (run 002), because the register read path to the
# ring bridge then crosses the die.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set edge [expr {[[[ord::get_db] findMaster ske_tile] getWidth] / double($dbu)}]
set channel 12.0
set spine_low [expr {($die_height - $channel) / 2}]
set spine_high [expr {($die_height + $channel) / 2}]
set centre [expr {$die_width / 2}]
set quarter_west [expr {12.0 + $edge + $channel / 2}]
set quarter_east [expr {$die_width - $quarter_west}]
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
  puts "region $name: $count cells"
}

# PORT REGISTERS
# The sample port's registers stand in the west margin and the spine's west
# end, at the sample pins. The skew word registers stand in the east margin
# at the skew word pins.
set margin 12.0
place_group ingress {u_ingress.*} [list \
  [list 0 [expr {$spine_low - $reach}] $margin [expr {$spine_high + $reach}]] \
  [list $margin $spine_low [expr {$margin + $reach}] $spine_high]]
place_group skew_word {u_search.skw_*} \
  [list [list [expr {$die_width - $margin}] [expr {$spine_low - $reach}] $die_width [expr {$spine_high + $reach}]]]

# SPINE
place_group spine_centre {u_spine.centre_* u_spine.port_*} \
  [list [list [expr {$centre - $reach}] $spine_low [expr {$centre + $reach}] $spine_high]]
place_group spine_west {u_spine.west_*} \
  [list [list [expr {$quarter_west - $reach}] $spine_low [expr {$quarter_west + $reach}] $spine_high]]
place_group spine_east {u_spine.east_*} \
  [list [list [expr {$quarter_east - $reach}] $spine_low [expr {$quarter_east + $reach}] $spine_high]]

# RING
# Ring node and bridge in the central channel, within ring_height of the
# ring pins on the south edge. Held in the whole south half of the channel,
# the ring's request and response words went up to 70 um north, towards the
# core, and the ring_clk registers stood in two groups 17 ps apart in clock
# arrival (25 ps of spread at SS), so the register nearest the mean, from
# which the ring ports' budgets count, could be one of either group in the
# flow's extraction and in sign-off's. Within 30 um the tree clocks them
# within 4 ps, under the ECO's hold margin.
set ring_height 30.0
place_group ring {u_ring_node.* u_ring_bridge.* u_ring_reset_sync.* u_bridge_reset_sync.*} \
  [list [list [expr {$centre - $channel / 2}] 0 [expr {$centre + $channel / 2}] $ring_height]]
