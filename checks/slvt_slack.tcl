# INPUTS
foreach name {SLVT_LIBS SLVT_LEFS SLVT_DEF SLVT_SPEF SLVT_SDC SLVT_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL slvt slack: $name is not set"
    exit 1
  }
}
foreach path [list {*}$::env(SLVT_LIBS) {*}$::env(SLVT_LEFS) $::env(SLVT_DEF) $::env(SLVT_SPEF) $::env(SLVT_SDC)] {
  if {![file readable $path]} {
    puts "FAIL slvt slack: cannot read $path"
    exit 1
  }
}

# DESIGN AT THE SLOW CORNER
suppress_message STA 1212
foreach lib $::env(SLVT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SLVT_LEFS) {
  read_lef $lef
}
read_def $::env(SLVT_DEF)
read_spef $::env(SLVT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLVT_SDC)
set_propagated_clock [all_clocks]

# WORST PATH THROUGH EACH SLVT CELL
set table [open $::env(SLVT_TABLE) w]
puts $table "instance\tcell\tslack_ps\tstartpoint\tendpoint"
set count 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_SL $cell] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
  set worst ""
  set start ""
  set end ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set path [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    if {![llength $path]} continue
    set slack [get_property [lindex $path 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property [lindex $path 0] startpoint]]
      set end [get_full_name [get_property [lindex $path 0] endpoint]]
    }
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell $worst $start $end] \t]
  incr count
}
close $table
puts "slvt slack: $count SLVT cells, worst setup slack [format %.2f [worst_slack -max]] ps"
