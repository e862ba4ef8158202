# Synthesis of one level at the slow corner. Every input comes from the
# environment, so the tile and the top run the same script.
proc env_list {name} {
    if {[info exists ::env($name)]} { return [string trim $::env($name)] }
    return {}
}

set top        $::env(DESIGN_NAME)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS_DIR)
file mkdir [file dirname $netlist] $report_dir

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The first library sets the units and the first Vt named, so the kit's LVT
# files come first and give the flops and clock buffers.
foreach lib [env_list SYNTH_LIB_FILES] {
    read_liberty $lib
}
foreach lib [env_list SYNTH_BLACKBOX_LIB_FILES] {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [env_list SYNTH_LEF_FILES] {
    read_lef -library $lef
}
set_dont_use [env_list DONT_USE_CELLS]

# DESIGN
set rtl_options [list -top $top]
foreach parameter [env_list SYNTH_PARAMETERS] {
    lappend rtl_options -parameter $parameter
}
foreach module [env_list SYNTH_BLACKBOXES] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[env_list VERILOG_FILES]

# REGISTERS
# Registers keep their names and their polarity, and equal or constant ones
# stay, so that the equivalence check and the scan swap find every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The SDC sources the port budget helper, which lies outside the project.
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Instantiated clock gates stay as written, the always-enabled ones too.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# BUILD
# Figures of the layout estimate, such as the derate of the flow and the
# price of leaky Vts, which holds the SLVT share down.
set figures [env_list SYNTH_FIGURES]
if {[llength $figures]} {
    set_layout_estimate -figures $figures
}
synthesize -effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]

# RESULTS
write_netlist $netlist
report_results                     > $report_dir/results.rpt
report_cell_usage -flat            > $report_dir/cell_usage.rpt
report_design_area                 > $report_dir/area.rpt
report_checks -path_count 20 -group_path_count 20 > $report_dir/checks.rpt
report_wns                         > $report_dir/wns.rpt
report_tns                         > $report_dir/tns.rpt
