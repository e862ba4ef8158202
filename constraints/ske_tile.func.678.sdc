# The 1.475 GHz grade of the release 1.6 layouts, the specification's core
# clock. The spine budgets below stay half the period, since both ends are
# the top's own registers.
set clk_period 678
set outside_share 0.5

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Sign-off holds the scan enable low in the functional mode. The flow leaves
# it free, so that the shift paths between scan flops get hold repair.
if {[info exists SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views are written with TIMING_VIEW set, so that no driving cell
# is counted into their arcs.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n tile_id* stream_* coef_* scan_in* scan_en}]
}
set_load 4 [all_outputs]

# SPINE INTERFACE
# The inputs leave the spine registers at the quarter points, and the outputs
# go to the return merge registers, both half a period away.
source [file join [expr {[info exists ::env(SDC_HELPER_DIR)] ? $::env(SDC_HELPER_DIR) : "/opt/signoff"}] sdc.tcl]
set outside [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n stream_* coef_*}]
set_input_delay {*}$outside -max [expr {$outside_share * $clk_period}] $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set spine_outputs [get_ports {score_*}]
set_output_delay {*}$outside -max [expr {$outside_share * $clk_period}] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# tile_id is tied to a constant at the top. It is timed as a spine input all
# the same, which costs little and needs no exception.
set_input_delay {*}$outside -max [expr {$outside_share * $clk_period}] [get_ports tile_id*]
set_input_delay {*}$outside -min 0 [get_ports tile_id*]

# SCAN INTERFACE
set_input_delay {*}$outside -max [expr {$outside_share * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$outside_share * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
