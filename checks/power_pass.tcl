# INPUTS
foreach name {POWER_LIBS POWER_LEFS POWER_DEF POWER_SPEF POWER_ACTIVITY POWER_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL power pass: $name is not set"
    exit 1
  }
}
foreach path [list {*}$::env(POWER_LIBS) {*}$::env(POWER_LEFS) $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_ACTIVITY)] {
  if {![file readable $path]} {
    puts "FAIL power pass: cannot read $path"
    exit 1
  }
}

# DESIGN
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# PORTS
# The same driver and load as the SDC of both levels.
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach port [get_ports *] {
  switch [get_property $port direction] {
    input { set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $port }
    output { set_load -pin_load 0.004 $port }
  }
}

# WORKLOAD ACTIVITY
# The file holds one line per pin or port, density in 1/s and duty, which
# are read here and set with the public command, so ns units apply.
set activity_file [open $::env(POWER_ACTIVITY)]
set activity [dict create]
while {[gets $activity_file line] >= 0} {
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} continue
  dict set activity [subst -nocommands -novariables $name] [list $density $duty]
}
close $activity_file
if {![dict size $activity]} {
  puts "FAIL power pass: no activity in $::env(POWER_ACTIVITY)"
  exit 1
}

set annotated 0
foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {![dict exists $activity $name]} continue
    lassign [dict get $activity $name] density duty
    if {$option eq "-input_ports" && [get_property $object direction] ne "input"} continue
    set_power_activity $option $object -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}

# FULL ACTIVITY
set scene [sta::cmd_scene]
set registers {}
set full [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  dict set full $name [list $cell {*}[sta::instance_power $inst $scene]]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    lappend registers $inst
  }
}

# CLOCK PINS ONLY
# Every register pin but the clock gets zero toggles at its own duty, so the
# register's internal power is what the clock pin alone costs.
# The duty comes from the file, because asking the timer for a pin's
# activity after a change propagates the whole design again.
set zeroed {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin net] eq "NULL" || [get_property $pin is_clock]} continue
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set duty [expr {[dict exists $activity $name] ? [lindex [dict get $activity $name] 1] : 0.5}]
    lappend zeroed $pin $duty
  }
}
foreach {pin duty} $zeroed {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set clock_only [dict create]
foreach inst $registers {
  set name [string map {\\ {}} [get_full_name $inst]]
  dict set clock_only $name [lindex [sta::instance_power $inst $scene] 0]
}

# TABLE
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w"
dict for {name values} $full {
  set clock [expr {[dict exists $clock_only $name] ? [dict get $clock_only $name] : ""}]
  puts $table [join [list $name {*}$values $clock] \t]
}
close $table
puts "power pass: $annotated pins and ports annotated, [dict size $full] instances, [llength $registers] registers"
