# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# NETLISTS
# The tile is linked from its own netlist, not from its timing view. The
# hierarchy is kept, because each copy takes the tile's parasitics at its
# own instance path.
set tile $::env(FLAT_TILE)
foreach netlist [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {![file isfile $netlist]} { error "no netlist $netlist" }
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

set channel [open $::env(FLAT_TOP_NETLIST)]
set copies [lsort -dictionary [lmap {line name} [regexp -all -inline -line "^\\s*$tile\\s+(\\S+)\\s*\\(" [read $channel]] { set name }]]
close $channel
if {![llength $copies]} { error "$::env(FLAT_TOP) holds no copy of $tile" }

# PARASITICS
# An empty FLAT_TOP_SPEF times the top's wires as ideal, which serves only
# until the top is routed, and every result line then says so.
set top_spef $::env(FLAT_TOP_SPEF)
set parasitics [expr {$top_spef eq "" ? ", top without parasitics" : ""}]
foreach corner $corners {
  set spef [string map [list CORNER $corner] $::env(FLAT_TILE_SPEF)]
  if {![file isfile $spef]} { error "no tile parasitics $spef" }
  foreach copy $copies {
    read_spef -corner $corner -path $copy $spef
  }
  if {$top_spef ne ""} {
    set spef [string map [list CORNER $corner] $top_spef]
    if {![file isfile $spef]} { error "no top parasitics $spef" }
    read_spef -corner $corner $spef
  }
}

# TIMER SETTINGS
# The tool's own settings, which hold the flat timing to sign-off's reading
# (see tools/).
if {$::env(FLAT_TIMER_HOOK) ne ""} {
  source $::env(FLAT_TIMER_HOOK)
}

# CONSTRAINTS
# The top's SDC of the mode, with its own derate. Its port budgets are read
# after the tree, so they count from the register nearest the mean clock
# arrival, which here includes the tiles' registers.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set sdc [string map [list MODE $mode] $::env(FLAT_SDC)]
if {![file isfile $sdc]} { error "no constraints $sdc" }
read_sdc $sdc
set_propagated_clock [all_clocks]

set reports $::env(FLAT_REPORTS)
file mkdir $reports
