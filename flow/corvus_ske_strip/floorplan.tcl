source flow/common/load.tcl
source flow/common/scan.tcl

# DIE
# The strip: the eight tiles in one row, a 21 um spine band along the south
# side (the 2:1's 12 um spine and 9 um margin), 12 um channels between the
# tiles and 12 um margins west and east, 9 um north: 8T+108 by T+30.
set tile_master [[ord::get_db] findMaster ske_tile]
set dbu [[ord::get_db_block] getDefUnits]
set edge [expr {[$tile_master getWidth] / double($dbu)}]
set channel 12.0
set margin_x 12.0
set margin_north 9.0
set band 21.0
set die_width [expr {8 * $edge + 7 * $channel + 2 * $margin_x}]
set die_height [expr {$edge + $band + $margin_north}]
puts "tile edge $edge um, die $die_width x $die_height um"

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# TILES
# u_tile_0 at the west end to u_tile_7 at the east end, all mirrored (MX) so
# that every tile's pin edge faces the band.
set column_pitch [expr {$edge + $channel}]
for {set column 0} {$column < 8} {incr column} {
  set x [expr {$margin_x + $column * $column_pitch}]
  place_macro -macro_name u_tile_$column -location "$x $band" -orientation MX -exact
}
foreach tile [get_cells u_tile_*] {
  [[ord::get_db_block] findInst [get_full_name $tile]] setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows are cut under the tiles and their halo, so standard cells stand only
# in the band, the channels and the margins.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# PINS
# Samples on the west edge and the skew word on the east edge, both at the
# band. The clock at the south-west corner. The core reset at the middle of
# the south edge, since its synchronizer feeds the whole spine and the first
# placement put it there, 330 um from a pin at the corner. The
# scan ports on the south edge under the first channel, next to tile 0 where
# chains 0 to 7 enter and near the west end where the top's segments end.
# The ring ports and chain 8 on the south edge at RING_PIN_X, under the
# register file's place in the first placement.
set band_line [expr {$band / 2}]
set first_channel_x [expr {$margin_x + $edge + $channel / 2}]
set ring_x $::env(RING_PIN_X)

place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location "2.0 0" -force_to_die_boundary
place_pin -pin_name rst_n -layer $::env(IO_PLACER_V) -location "[expr {$die_width / 2}] 0" -force_to_die_boundary

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set_io_pin_constraint -region "left:[expr {$band_line - 9}]-[expr {$band_line + 9}]" \
  -pin_names [port_names {smp_*}]
set_io_pin_constraint -region "right:[expr {$band_line - 8}]-[expr {$band_line + 8}]" \
  -pin_names [port_names {skw_*}]
set_io_pin_constraint -region "bottom:[expr {$ring_x - 5}]-[expr {$ring_x + 5}]" \
  -pin_names [port_names {ring_* scan_in[8] scan_out[8]}]
set_io_pin_constraint -region "bottom:[expr {$first_channel_x - 5}]-[expr {$first_channel_x + 5}]" \
  -pin_names [concat scan_en [lmap chain {0 1 2 3 4 5 6 7} { list scan_in\[$chain\] scan_out\[$chain\] }]]

# POWER GRID
# The 2:1's grid script: the same layers, widths and pitches, and each tile's
# M7 straps at the released offset from its own west edge.
source flow/corvus_ske/pdn.tcl

# Pins clear of the vertical supply straps on the pins' layer at the south
# and north edges (see the 2:1's floorplan).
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

# Since release 1.10 every signal pin then moves to its place in release
# 1.9's strip, so that the strip drops into a chip laid out for it.
source $::env(PIN_PLACES)

# SPARE CELLS
# The 2:1's mix on a fixed pattern: vertical lines on the centres of the
# west and east margins and of the seven channels; on the band's centre line
# a cluster at each vertical line, half way between them and half way again,
# since the band holds most of the top's logic; on the north margin's centre
# line one at each vertical line and half way between; in each channel and
# margin two more, at a third and two thirds of the way from the band's line
# to the north line.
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
for {set column 1} {$column < 8} {incr column} {
  lappend vertical_xs [expr {$margin_x + $column * $column_pitch - $channel / 2}]
}
lappend vertical_xs $east_x
set north_xs {}
foreach x [lrange $vertical_xs 0 end-1] next [lrange $vertical_xs 1 end] {
  lappend north_xs $x [expr {($x + $next) / 2}]
}
lappend north_xs $east_x
set band_xs {}
foreach x [lrange $north_xs 0 end-1] next [lrange $north_xs 1 end] {
  lappend band_xs $x [expr {($x + $next) / 2}]
}
lappend band_xs [lindex $north_xs end]
set north_line [expr {$die_height - $margin_north / 2}]
set spare_centres {}
foreach {name y xs} [list b $band_line $band_xs n $north_line $north_xs] {
  set index 0
  foreach x $xs {
    lappend spare_centres [list $name$index $x $y]
    incr index
  }
}
set index 0
foreach x $vertical_xs {
  foreach third {1 2} {
    lappend spare_centres [list v${index}n$third $x [expr {$band_line + ($north_line - $band_line) * $third / 3.0}]]
  }
  incr index
}
puts "spares: [spare_clusters $spare_centres $spare_mix 2] spare cells in [llength $spare_centres] clusters"

# SCAN FLOPS
puts "scan flops: [scan_swap [[ord::get_db_block] findNet scan_en]]"
global_connect

# SAVE
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
report_design_area
