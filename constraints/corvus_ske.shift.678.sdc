# CLOCKS
set clk_period 10000
set ring_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# The timing views are written with TIMING_VIEW set, so that no driving cell
# is counted into their arcs.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# TEST
# Every chain shifts and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# SAMPLE STREAM, WEST EDGE
set samples [get_ports {smp_valid smp_first smp_last smp_i[*] smp_q[*]}]
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] $samples
set_input_delay {*}$core -min 0 $samples
set_output_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# SKEW WORD, EAST EDGE
set skew_word [get_ports {skw_valid skw_data[*]}]
set_output_delay {*}$core -max [expr {0.50 * $clk_period}] $skew_word
set_output_delay {*}$core -min 0 $skew_word
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports skw_ready]
set_input_delay {*}$core -min 0 [get_ports skw_ready]

# REGISTER RING, SOUTH EDGE
set_input_delay {*}$ring -max [expr {0.50 * $ring_period}] [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max [expr {0.50 * $ring_period}] [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN PORTS
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.50 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max [expr {0.50 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max [expr {0.50 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# RESETS
set crossing_bound 678
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Both resets are asserted asynchronously and released through a reset
# synchronizer in each clock domain, so no clock relation applies. The bound
# keeps the assertion from the pin to both stages of every synchronizer
# within one functional core period, as in mode func.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING BRIDGE CROSSINGS
# The request and the acknowledge each enter a two-flop synchronizer of the
# other clock. The bound of one functional core period keeps the wire to the
# first stage short, as in mode func.
set request_sync [get_pins -of_objects [get_cells {u_ring_bridge.u_request_sync.meta*}] -filter "direction == input && name == D"]
set acknowledge_sync [get_pins -of_objects [get_cells {u_ring_bridge.u_acknowledge_sync.meta*}] -filter "direction == input && name == D"]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync
# The request word is launched with the request and held until the
# acknowledge returns. The core takes it on its third edge after the
# request rises, so at least two core periods (1,356 ps) after launch. The
# bound of 1,000 ps keeps over 300 ps of that for the difference between the
# two clock trees, which -ignore_clock_latency leaves out.
set request_word [get_cells {u_ring_bridge.request_write* u_ring_bridge.request_address* u_ring_bridge.request_data*}]
set_max_delay -ignore_clock_latency 1000 -from $request_word -to [get_clocks clk]
set_false_path -hold -from $request_word -to [get_clocks clk]
# The answer word is launched no later than the acknowledge and held until
# the request falls. The ring takes it on its third edge after the acknowledge,
# so one functional core period bounds its settling with margin.
set answer_word [get_cells {u_ring_bridge.answer_status* u_ring_bridge.answer_data*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $answer_word -to [get_clocks ring_clk]
set_false_path -hold -from $answer_word -to [get_clocks ring_clk]
