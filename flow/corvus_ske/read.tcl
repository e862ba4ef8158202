# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# DESIGN
if {[info exists ::env(DESIGN_DB)]} {
  read_db $::env(DESIGN_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}
set_dont_use $::env(DONT_USE_CELLS)
