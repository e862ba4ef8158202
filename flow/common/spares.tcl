# Spare cells in clusters on a fixed pattern. Each cluster holds the mix
# below and one tie cell. Every input of a spare, the clock of the spare
# flops and clock gate included, is tied low by that cell and the outputs
# are left open. The spares and their tie nets are fixed and untouchable,
# so that placement, repair, the tree, scan stitching and fill leave them
# where they are.

# FREE SITES
# Placed cells that a cluster must not overlap, by row.
# Once the logic has a global placement, only fixed cells count, since the
# legalizer moves the rest around a cluster.
set spare_fixed_only 0

proc spare_row_obstacles {row} {
    set box [$row getBBox]
    set obstacles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        if {$::spare_fixed_only && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set cell [$inst getBBox]
        if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
        lappend obstacles [list [$cell xMin] [$cell xMax]]
    }
    return $obstacles
}

# First site at or after x where width fits in the row, clear of obstacles.
proc spare_fit {row x width obstacles} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
    while {$x + $width <= [$box xMax]} {
        set clash ""
        foreach span $obstacles {
            lassign $span low high
            if {$x < $high && $x + $width > $low} { set clash $high; break }
        }
        if {$clash eq ""} { return $x }
        set x [expr {$origin + int(ceil(double($clash - $origin) / $site)) * $site}]
    }
    return ""
}

# CLUSTER
# Places one cluster around (x, y) in um, over the given number of rows
# nearest to it, with the cells of each row side by side. The mix is a list
# of {kind master count}.
proc spare_cluster {label x y mix row_count} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set centre_x [expr {round($x * $dbu)}]
    set centre_y [expr {round($y * $dbu)}]

    set cells {}
    set total_width 0
    foreach kind $mix {
        lassign $kind name master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [list spare_${label}_${name}_$k $master]
            incr total_width [$master getWidth]
        }
    }
    set tie_master [$db findMaster $::spare_tie_master]
    set cells [linsert $cells 0 [list spare_tie_$label $tie_master]]
    incr total_width [$tie_master getWidth]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$centre_x < [$box xMin] || $centre_x > [$box xMax]} continue
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend rows [list [expr {abs($middle - $centre_y)}] $row]
    }
    set rows [lmap item [lrange [lsort -integer -index 0 $rows] 0 [expr {$row_count - 1}]] { lindex $item 1 }]
    if {[llength $rows] < $row_count} { error "spares: cluster $label at $x $y has [llength $rows] rows" }
    set rows [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]} }}} $rows]

    set row_width [expr {$total_width / $row_count + [[[lindex $rows 0] getSite] getWidth] * 4}]
    set index 0
    foreach row $rows {
        set obstacles [spare_row_obstacles $row]
        # A centre near a row's end shifts the cluster back inside the row,
        # and a row taken up at the centre is searched from its start.
        set row_box [$row getBBox]
        set cursor [expr {min($centre_x - $row_width / 2, [$row_box xMax] - $row_width)}]
        set cursor [expr {max($cursor, [$row_box xMin])}]
        set filled 0
        while {$index < [llength $cells] && $filled < $row_width} {
            lassign [lindex $cells $index] name master
            set width [$master getWidth]
            set place [spare_fit $row $cursor $width $obstacles]
            if {$place eq ""} { set place [spare_fit $row [[$row getBBox] xMin] $width $obstacles] }
            if {$place eq ""} { error "spares: no room for $name in row [$row getName]" }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $place [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            lappend obstacles [list $place [expr {$place + $width}]]
            set cursor [expr {$place + $width}]
            incr filled [expr {$cursor - $place}]
            incr index
        }
    }
    if {$index < [llength $cells]} { error "spares: cluster $label left [expr {[llength $cells] - $index}] cells unplaced" }

    # TIES
    set tie [$block findInst spare_tie_$label]
    set net [odb::dbNet_create $block spare_low_$label]
    foreach iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm connect $net
        }
    }
    foreach item [lrange $cells 1 end] {
        set inst [$block findInst [lindex $item 0]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} { $iterm connect $net }
        }
        $inst setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    return [expr {[llength $cells] - 1}]
}

# PATTERN
# Places a cluster at each centre, {label x y} in um.
proc spare_clusters {centres mix row_count} {
    set count 0
    foreach centre $centres {
        lassign $centre label x y
        incr count [spare_cluster $label $x $y $mix $row_count]
    }
    global_connect
    return $count
}

set spare_tie_master TIELOx1_ASAP7_75t_L
