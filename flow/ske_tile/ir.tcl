# Static drop of the tile's own grid, fed only where the top's M7 straps
# cross the tile's M6 pins.
source flow/common/load.tcl
source flow/common/grid.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(STAGE_DIR)
file mkdir $reports

estimate_parasitics -placement
set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY)
report_power -corner $::env(IR_CORNER) > $reports/power.rpt

# SOURCES
# The top's VDD strap of each pitch comes first and its VSS strap beside it.
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach net_name {VDD VSS} order {0 1} {
    set x_first [expr {$grid_m7_offset + $grid_m7_width / 2 + $order * ($grid_m7_width + $grid_m7_spacing)}]
    set lines {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            for {set x $x_first} {$x < $side} {set x [expr {$x + $grid_m7_pitch}]} {
                lappend lines [format "%.3f, %.3f, %.3f, %s" $x $y $grid_m7_width $::env(IR_VOLTAGE)]
            }
        }
    }
    set source_file $reports/$net_name.sources
    set channel [open $source_file w]
    puts $channel [join [lsort -unique $lines] "\n"]
    close $channel
    puts "tile: $net_name fed at [llength [lsort -unique $lines]] crossings"
    analyze_power_grid -net $net_name -corner $::env(IR_CORNER) -vsrc $source_file \
        -voltage_file $reports/$net_name.voltage.csv
}
