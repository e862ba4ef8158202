set ::clock_tree_built 1
source flow/common/load.tcl
source $::env(ROUTER_HOOK)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set design $::env(DESIGN_NAME)

# Netlist names carry plain brackets; the database escapes them in
# flattened names.
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    error "metal eco: no [string tolower $kind] $name"
}

# Spares and their tie nets are untouchable; a used spare stays free, a tie
# net is held again once its pin is taken off.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    if {$net ne "NULL"} { $iterm connect $net }
    return $old
}

# START
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]

# PATCH
set touched {}
set used {}
set channel [open $::env(PATCH_FILE)]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split [regsub -all {\s+} $line " "] " "]
    switch -- [lindex $words 0] {
        net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} { error "metal eco: line $line_number, net $name exists" }
            odb::dbNet_create $block $name
        }
        connect {
            lassign [lrange $words 1 end] inst_name pin net_name
            set inst [find_object Inst $inst_name]
            set net [find_object Net $net_name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "metal eco: line $line_number, $inst_name has no pin $pin" }
            set old [rewire $iterm $net]
            if {$old ne "NULL"} { lappend touched [$old getName] }
            lappend touched [$net getName]
            lappend used [$inst getName]
        }
        disconnect {
            lassign [lrange $words 1 end] inst_name pin
            set iterm [[find_object Inst $inst_name] findITerm $pin]
            if {$iterm eq "NULL"} { error "metal eco: line $line_number, $inst_name has no pin $pin" }
            set old [rewire $iterm NULL]
            if {$old ne "NULL"} { lappend touched [$old getName] }
        }
        default {
            error "metal eco: line $line_number not understood: $line"
        }
    }
}
close $channel
set touched [lsort -unique $touched]
set used [lsort -unique $used]
puts "metal eco: [llength $used] cells rewired, [expr {[llength [$block getNets]] - $nets_before}] nets added, [llength $touched] nets touched"

# ROUTE
# Only the touched nets lose their wires; the router keeps the others.
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
global_route -start_incremental
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
lassign [split $::env(ECO_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
drt::check_drc -output_file $reports/drc_check.rpt
set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/drc_check.rpt]]]
puts "metal eco: router violations $violations"
puts "metal eco: wiring faults [wiring_faults]"

# FILL
# No cell moves, so the start's fill still stands and the fill step must
# find nothing to add.
filler_placement $::env(ECO_FILL_CELLS)
set moved 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} { incr added; continue }
    if {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed [expr {[dict size $places] - ([llength [$block getInsts]] - $added)}]
puts "metal eco: cells added $added, removed $removed, moved or changed $moved"
if {$added || $removed || $moved} { error "metal eco: the base layers changed" }

# RESULTS
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach pattern $::env(PHYSICAL_CELLS) {
            if {[string match $pattern [$master getName]]} { lappend physical_cells [$master getName] }
        }
    }
}
write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells [lsort -unique $physical_cells] $results/$design.v
set channel [open $results/touched_nets.txt w]
puts $channel [join $touched "\n"]
close $channel
