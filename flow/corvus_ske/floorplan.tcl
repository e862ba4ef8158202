source flow/common/load.tcl
source flow/common/scan.tcl

# DIE
# The tile is square. Four columns and two rows with 12 um channels between
# them and around them give a die of 4T+60 by 2T+30, exactly 2:1.
set tile_master [[ord::get_db] findMaster ske_tile]
set dbu [[ord::get_db_block] getDefUnits]
set edge [expr {[$tile_master getWidth] / double($dbu)}]
set channel 12.0
set margin_x 12.0
set margin_y 9.0
set die_width [expr {4 * $edge + 3 * $channel + 2 * $margin_x}]
set die_height [expr {2 * $edge + $channel + 2 * $margin_y}]
puts "tile edge $edge um, die $die_width x $die_height um"

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# TILES
# South row west to east, north row east to west and mirrored, so that
# u_tile_4 stands above u_tile_3 and every tile's pin edge faces the spine.
set column_pitch [expr {$edge + $channel}]
set south_y $margin_y
set north_y [expr {$margin_y + $edge + $channel}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$margin_x + $column * $column_pitch}]
  place_macro -macro_name u_tile_$column -location "$x $south_y" -orientation R0 -exact
  place_macro -macro_name u_tile_[expr {7 - $column}] -location "$x $north_y" -orientation MX -exact
}
foreach tile [get_cells u_tile_*] {
  [[ord::get_db_block] findInst [get_full_name $tile]] setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows are cut under the tiles and their halo, so standard cells stand only
# in the channels and margins.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# PINS
# Samples on the west edge at the spine, the skew word on the east edge at
# the spine, the ring in the middle of the south edge below the central
# channel, the core scan ports below the first channel, and the clock and
# core reset at the south-west corner where the clock spine arrives.
set spine_y [expr {$margin_y + $edge + $channel / 2}]
set centre_x [expr {$die_width / 2}]
set first_channel_x [expr {$margin_x + $edge + $channel / 2}]

place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location "2.0 0" -force_to_die_boundary
place_pin -pin_name rst_n -layer $::env(IO_PLACER_V) -location "4.0 0" -force_to_die_boundary

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set_io_pin_constraint -region "left:[expr {$spine_y - 10}]-[expr {$spine_y + 10}]" \
  -pin_names [port_names {smp_*}]
set_io_pin_constraint -region "right:[expr {$spine_y - 8}]-[expr {$spine_y + 8}]" \
  -pin_names [port_names {skw_*}]
set_io_pin_constraint -region "bottom:[expr {$centre_x - 5}]-[expr {$centre_x + 5}]" \
  -pin_names [port_names {ring_* scan_in[8] scan_out[8]}]
set_io_pin_constraint -region "bottom:[expr {$first_channel_x - 5}]-[expr {$first_channel_x + 5}]" \
  -pin_names [concat scan_en [lmap chain {0 1 2 3 4 5 6 7} { list scan_in\[$chain\] scan_out\[$chain\] }]]

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# The pins are placed once the grid stands, clear of the vertical supply
# straps that run to the south and north edges on the pins' layer: a pin
# under a strap cannot be reached without a short. Three ring pins in the
# middle of the south edge came to lie under a VSS strap once the tile's
# timing views changed, and their wires stayed shorted to it.
proc strap_exclusions {layer clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set near [expr {round(1.0 * $dbu)}]
  set exclusions {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {[$box getDX] >= [$box getDY]} continue
        set begin [format %.3f [expr {[$box xMin] / double($dbu) - $clearance}]]
        set end [format %.3f [expr {[$box xMax] / double($dbu) + $clearance}]]
        if {[$box yMin] - [$die yMin] < $near} { lappend exclusions -exclude bottom:$begin-$end }
        if {[$die yMax] - [$box yMax] < $near} { lappend exclusions -exclude top:$begin-$end }
      }
    }
  }
  return $exclusions
}
set exclusions [strap_exclusions $::env(IO_PLACER_V) 0.1]
puts "pins: [expr {[llength $exclusions] / 2}] stretches of the south and north edges under $::env(IO_PLACER_V) straps closed"
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$exclusions

# SPARE CELLS
# Clusters on the centre lines of the margins, the spine and the channels:
# on each horizontal line at every channel and over the middle of every
# tile column, and on each vertical line at a third and two thirds of the
# way between the horizontal ones. With one cluster half way, cells in the
# channels stood up to 20.3 um from a cluster.
source flow/common/spares.tcl
set spare_mix {
    {inv   INVx2_ASAP7_75t_L   2}
    {nand2 NAND2x1_ASAP7_75t_L 1}
    {nor2  NOR2x1_ASAP7_75t_L  1}
    {and2  AND2x2_ASAP7_75t_L  1}
    {aoi21 AOI21x1_ASAP7_75t_L 1}
    {oai21 OAI21x1_ASAP7_75t_L 1}
    {xnor2 XNOR2x1_ASAP7_75t_L 1}
    {ao22  AO22x1_ASAP7_75t_L  1}
    {flop  SDFHx1_ASAP7_75t_L  1}
}
set west_x [expr {$margin_x / 2}]
set east_x [expr {$die_width - $margin_x / 2}]
set vertical_xs [list $west_x]
for {set column 1} {$column < 4} {incr column} {
  lappend vertical_xs [expr {$margin_x + $column * $column_pitch - $channel / 2}]
}
lappend vertical_xs $east_x
set horizontal_xs {}
foreach x [lrange $vertical_xs 0 end-1] next [lrange $vertical_xs 1 end] {
  lappend horizontal_xs $x [expr {($x + $next) / 2}]
}
lappend horizontal_xs $east_x
set south_line [expr {$margin_y / 2}]
set north_line [expr {$die_height - $margin_y / 2}]
# The spine holds the most logic, the sample port's hold buffers among it,
# so its line has a cluster half way between each pair of the others too.
set spine_xs {}
foreach x [lrange $horizontal_xs 0 end-1] next [lrange $horizontal_xs 1 end] {
  lappend spine_xs $x [expr {($x + $next) / 2}]
}
lappend spine_xs [lindex $horizontal_xs end]
set spare_centres {}
foreach {name y xs} [list s $south_line $horizontal_xs m $spine_y $spine_xs n $north_line $horizontal_xs] {
  set index 0
  foreach x $xs {
    lappend spare_centres [list $name$index $x $y]
    incr index
  }
}
set index 0
foreach x $vertical_xs {
  foreach third {1 2} {
    lappend spare_centres [list v${index}s$third $x [expr {$south_line + ($spine_y - $south_line) * $third / 3.0}]]
    lappend spare_centres [list v${index}n$third $x [expr {$spine_y + ($north_line - $spine_y) * $third / 3.0}]]
  }
  incr index
}
puts "spares: [spare_clusters $spare_centres $spare_mix 2] spare cells in [llength $spare_centres] clusters"

# SCAN FLOPS
# The swap replaces the flops, so exceptions of the SDC that name them are
# dropped in this session; the next stage reads the SDC again.
puts "scan flops: [scan_swap [[ord::get_db_block] findNet scan_en]]"
global_connect

# SAVE
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
report_design_area
