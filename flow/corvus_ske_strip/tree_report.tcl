# Clock arrival of the core clock at the tiles' clock pins and at the top's
# own registers, at one corner, on the database given: placement estimates
# of the wires after the tree is built, or the corner's extracted
# parasitics (TREE_SPEF) once the layout is final.
source flow/common/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)]} {
  read_spef $::env(TREE_SPEF)
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
set tiles {}
foreach pin [get_pins u_tile_*/clk] {
  lappend tiles [get_property $pin arrival_max_rise]
}
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of $pin]
  if {![get_property [get_lib_cells -of $cell] is_sequential]} continue
  if {[string match "*ICG*" [get_property [get_lib_cells -of $cell] name]]} continue
  if {[string match "spare_*" [get_full_name $cell]]} continue
  set clock [get_property $pin clocks]
  if {[get_full_name $clock] ne "clk"} continue
  lappend registers [get_property $pin arrival_max_rise]
}
if {![llength $tiles] || ![llength $registers]} {
  puts "FAIL tree report: no tile clock pins or no registers of clk"
  exit 1
}
set tiles [lsort -real $tiles]
set registers [lsort -real $registers]
puts [format "tree %s: tile clock pins %.1f to %.1f ps (spread %.1f), %d top registers %.1f to %.1f ps, mean %.1f ps" \
  $corner [lindex $tiles 0] [lindex $tiles end] [expr {[lindex $tiles end] - [lindex $tiles 0]}] \
  [llength $registers] [lindex $registers 0] [lindex $registers end] [mean_clock_arrival clk $corner]]
