# Scan insertion by odb. The kit's scan flop (SDFH) has only a QN output, so
# every chain inverts, and it has no asynchronous reset, so flops with one
# stay out of the chains.

# SWAP
# Replaces each plain flop by the scan flop of the same drive and Vt, keeps
# its connections and place, and ties SE to the scan enable net.
proc scan_swap {enable_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
        set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
        if {$master eq "NULL"} { error "no scan flop for $name" }

        set inst_name [$inst getName]
        set connections {}
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { lappend connections $pin $net }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $master $inst_name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        $scan_inst setLocation {*}$location
        $scan_inst setOrient $orient
        $scan_inst setPlacementStatus $status
        incr count
    }
    return $count
}

# Spare flops stay off the chains.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ORDER
# Splits the flops into horizontal bands of equal count, one a chain, from
# north to south. Inside a band the chain runs west to east through columns
# of column_width um, up and down in turn.
proc scan_order_bands {flops chain_count column_width} {
    set column [expr {round($column_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set by_y {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        lappend by_y [list $y $x $inst]
    }
    set by_y [lsort -integer -decreasing -index 0 $by_y]

    set chains {}
    set total [llength $by_y]
    for {set k 0} {$k < $chain_count} {incr k} {
        set first [expr {$k * $total / $chain_count}]
        set last [expr {($k + 1) * $total / $chain_count - 1}]
        set keyed {}
        foreach item [lrange $by_y $first $last] {
            lassign $item y x inst
            set index [expr {$x / $column}]
            set height [expr {$index % 2 ? -$y : $y}]
            lappend keyed [list $index $height $inst]
        }
        # lsort is stable, so the second sort keeps the order inside a column.
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        lappend chains [lmap item $keyed { lindex $item 2 }]
    }
    return $chains
}

# A chain must not end on a flop whose name matches one of the patterns (the
# first stage of a synchronizer), so such a flop moves back in its chain.
proc scan_fix_tail {chain patterns} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
        set name [[lindex $chain $i] getName]
        set allowed 1
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set allowed 0 }
        }
        if {$allowed} break
    }
    if {$i == $last} { return $chain }
    if {$i == 0} { error "every flop of a chain matches $patterns" }
    set tail [lindex $chain $i]
    return [concat [lreplace $chain $i $i] [list $tail]]
}

# STITCH
# Connects one chain from head_net through the flops in order. The last QN
# drives the output port through a buffer, and whatever drove the port
# before (the tie of the RTL) is removed.
proc scan_stitch {head_net flops tail_port buffer_master} {
    set block [ord::get_db_block]
    set previous $head_net
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $qn connect $previous
        }
    }

    set port [$block findBTerm $tail_port]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $driver }
        }
    }
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_[regsub -all {\W} $tail_port _]"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [inst_center [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}
