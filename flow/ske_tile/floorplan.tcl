source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/grid.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bits of a bus in index order, for pins that follow the data flow.
proc port_bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# CORE SIZE
set side $::env(CORE_SIDE)
set step $::env(CORE_SIZE_STEP)
if {abs($side / $step - round($side / $step)) > 1e-6} {
    error "tile side $side um is not a whole number of $step um steps"
}

initialize_floorplan -die_area "0 0 $side $side" -core_area "0 0 $side $side" -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# SCAN SWAP
set scan_enable [[$block findBTerm scan_en] getNet]
puts "tile: [scan_swap $scan_enable] flops swapped for scan flops"

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# POWER GRID
source flow/ske_tile/pdn.tcl

# SPARE CELLS
# Clusters at the centres of a regular grid of four columns and five rows.
# A cluster is about 6 um wide and two rows tall, so the rows are the closer
# spacing: with four by four, the cells in the core's corners stood 10.0 um
# from the nearest cluster, and five rows bring every point within about
# 8.5 um of one.
source flow/common/spares.tcl
set spare_mix {
    {inv   INVx2_ASAP7_75t_L   4}
    {buf   BUFx2_ASAP7_75t_L   1}
    {nand2 NAND2x1_ASAP7_75t_L 3}
    {nor2  NOR2x1_ASAP7_75t_L  3}
    {and2  AND2x2_ASAP7_75t_L  2}
    {or2   OR2x2_ASAP7_75t_L   1}
    {aoi21 AOI21x1_ASAP7_75t_L 2}
    {oai21 OAI21x1_ASAP7_75t_L 2}
    {xor2  XOR2x1_ASAP7_75t_L  1}
    {xnor2 XNOR2x1_ASAP7_75t_L 1}
    {ao22  AO22x1_ASAP7_75t_L  2}
    {flop  SDFHx1_ASAP7_75t_L  3}
    {icg   ICGx1_ASAP7_75t_L   1}
}
set spare_columns 4
set spare_rows 5
set spare_centres {}
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        lappend spare_centres [list c$column$row \
            [expr {($column + 0.5) * $side / $spare_columns}] [expr {($row + 0.5) * $side / $spare_rows}]]
    }
}
puts "tile: [spare_clusters $spare_centres $spare_mix 2] spare cells in [llength $spare_centres] clusters"

# STARTING UTILIZATION
# Every cell that enters placement, scan flops and spares included, taps and
# endcaps left out.
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "tile: cell area %.1f um2 with scan flops and spares, side %.2f um, starting utilization %.1f%%" \
    $cell_area $side [expr {100.0 * $cell_area / ($side * $side)}]]

# PINS
# Every pin is on the spine edge (north). Inputs lie west of the clock and
# outputs east of it, in the order in which the stream and the scores run
# along the spine. Each group takes a stretch of the edge in proportion to its
# size, because a group can't straddle an M5 strap.
set pin_layer M5
set track_offset 0.012
set track_pitch 0.048
set pin_x [expr {$track_offset + round(($side / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set strap_span [expr {2 * $grid_m5_width + $grid_m5_spacing}]
for {set x $grid_m5_offset} {$x < $side} {set x [expr {$x + $grid_m5_pitch}]} {
    if {$pin_x > $x - 0.1 && $pin_x < $x + $strap_span + 0.1} {
        set pin_x [expr {$x + $strap_span + 2 * $track_pitch}]
    }
}
place_pin -pin_name clk -layer $pin_layer -location [list $pin_x $side] -force_to_die_boundary

proc constrain_groups {groups begin end} {
    set total 0
    foreach group $groups { incr total [llength $group] }
    set position $begin
    foreach group $groups {
        set next [expr {$position + ($end - $begin) * [llength $group] / double($total)}]
        set_io_pin_constraint -pin_names $group -region top:[format %.3f $position]-[format %.3f $next] -group -order
        set position $next
    }
}

set west_groups [list \
    [concat [port_bits scan_in*] [port_bits tile_id*] rst_n] \
    [concat coef_valid [port_bits coef_index*]] \
    [port_bits coef_data*] \
    {stream_valid stream_first stream_last} \
    [port_bits stream_i*] \
    [port_bits stream_q*]]
set east_groups [list \
    [concat scan_en score_valid [port_bits score_index*]] \
    [port_bits score_data*] \
    [port_bits scan_out*]]
set gap 1.0
constrain_groups $west_groups 1.0 [expr {$pin_x - $gap}]
constrain_groups $east_groups [expr {$pin_x + $gap}] [expr {$side - 1.0}]
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 1.0

# RESULTS
file mkdir $::env(STAGE_DIR)/reports
report_design_area > $::env(STAGE_DIR)/reports/area.rpt
write_db $::env(STAGE_DIR)/ske_tile.odb
write_def $::env(STAGE_DIR)/ske_tile.def
