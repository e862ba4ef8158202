source flow/common/grid.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# Bumps sit on a 50 um checkerboard centred on the die. The M8 and M9 pitch
# divides 50 um, so the same VDD and VSS straps lie under every pad. VDD
# straps stand a quarter pitch below (M8) or west of (M9) each bump centre.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set mesh_width 1.6
set mesh_pitch 6.25
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
proc first_strap {centre pitch} {
  set first [expr {$centre - $pitch / 4}]
  return [format %.3f [expr {$first - floor($first / $pitch) * $pitch}]]
}
set mesh_offset_x [first_strap $centre_x $mesh_pitch]
set mesh_offset_y [first_strap $centre_y $mesh_pitch]

# CORE GRID
# The M9 straps, under the bumps, are the block's supply pins, so that the
# chip's view of the block has its supply where the bumps feed it.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
# Channel ends. The rows stop at the tiles' halo, 1 um short of each tile,
# and the straps above fall where their pitch puts them, which is no divisor
# of the column pitch: in some channels the last VSS strap lies in the halo,
# past the rows' ends, and the cells at a row's end were fed over up to
# 4.5 um of M2 rail. Both releases' worst VSS drop at the top was such a cell,
# a clock buffer at a channel's row end next to a tile. One pair of straps
# just inside each end of the rows of every channel and margin, at the
# tiles' column pitch, feeds those rails.
proc tile_edges {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set lefts {}
  set rights {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ske_tile"} continue
    set box [$inst getBBox]
    lappend lefts [expr {[$box xMin] / double($dbu)}]
    lappend rights [expr {[$box xMax] / double($dbu)}]
  }
  if {[llength $lefts] < 2} { error "pdn: fewer than two tiles placed" }
  return [list [lsort -real -unique $lefts] [lsort -real -unique $rights]]
}
lassign [tile_edges] tile_lefts tile_rights
set column_pitch [expr {[lindex $tile_lefts 1] - [lindex $tile_lefts 0]}]
set row_end_west [expr {fmod([lindex $tile_rights 0] + 1.2, $column_pitch)}]
set row_end_east [expr {fmod([lindex $tile_lefts 0] - 2.0, $column_pitch)}]
foreach offset [list $row_end_west $row_end_east] {
  add_pdn_stripe -grid top -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
    -pitch [format %.3f $column_pitch] -offset [format %.3f $offset]
}
add_pdn_stripe -grid top -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
  -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_stripe -grid top -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing \
  -pitch $grid_m7_pitch -offset $grid_m7_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset_y
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset_x

# Via cut pitches on M6 to M7 and M8 to M9 keep the V6 and V8 spacing rules,
# which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $grid_m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# Each tile gets its own M7 straps at the offset that the tile's drop
# analysis assumes, measured from the tile's own west edge, because the
# column pitch is no multiple of the strap pitch.
foreach tile [get_cells u_tile_*] {
  set name [get_full_name $tile]
  define_pdn_grid -name $name -macro -instances $name -voltage_domains CORE -starts_with POWER
  add_pdn_stripe -grid $name -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing \
    -pitch $grid_m7_pitch -offset $grid_m7_offset
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $grid_m6_m7_cut_pitch
  add_pdn_connect -grid $name -layers {M7 M8}
}

pdngen
