# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(INPUT_NETLIST)
    link_design $::env(DESIGN_NAME)
}

# TIMING
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
