# Placement of spare clusters, for the spare stage and for global placement

# Free stretches of one row between x0 and x1, after every fixed cell and macro keep-out on it and,
# with avoid_regions, every placement region. Cells that the placer may still move do not count, so
# a cluster placed after global placement takes its place and the legalizer moves them aside.
proc free_spans {row x0 x1 avoid_regions} {
    set block [ord::get_db_block]
    set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
    set row_box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || !([$inst isFixed] || [[$inst getMaster] isBlock])} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        if {[$box yMax] + $margin <= [$row_box yMin] || [$box yMin] - $margin >= [$row_box yMax]} continue
        if {[$box xMax] + $margin <= $x0 || [$box xMin] - $margin >= $x1} continue
        lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
    foreach region [expr {$avoid_regions ? [$block getRegions] : {}}] {
        foreach box [$region getBoundaries] {
            if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set spans {}
    set x $x0
    foreach interval [lsort -integer -index 0 $taken] {
        lassign $interval from to
        if {$from > $x} {
            lappend spans [list $x $from]
        }
        set x [expr {max($x, $to)}]
    }
    if {$x < $x1} {
        lappend spans [list $x $x1]
    }
    return $spans
}

# Packs the cells into rows of at most SPARE_ROW_WIDTH, centred on the anchor and filling the
# rows nearest it first, inside the box
proc place_cluster {insts anchor_x anchor_y box {avoid_regions 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    set width [expr {round($::env(SPARE_ROW_WIDTH) * $dbu)}]
    set from [expr {max($x0, $anchor_x - $width / 2)}]
    set to [expr {min($x1, $from + $width)}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
        lappend rows [list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $anchor_y)}] $row]
    }
    set pending $insts
    foreach item [lsort -integer -index 0 $rows] {
        set row [lindex $item 1]
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        foreach span [free_spans $row $from $to $avoid_regions] {
            lassign $span x end
            set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
            while {[llength $pending]} {
                set inst [lindex $pending 0]
                set cell_width [[$inst getMaster] getWidth]
                if {$x + $cell_width > $end} break
                $inst setOrient [$row getOrient]
                $inst setLocation $x [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                set x [expr {$x + $cell_width}]
                set pending [lrange $pending 1 end]
            }
        }
        if {![llength $pending]} {
            return
        }
    }
    error "[llength $pending] spare cells find no room near ([expr {$anchor_x / double($dbu)}], [expr {$anchor_y / double($dbu)}])"
}

# Cells of one cluster in packing order, as the spare stage made them: the first tie, the gates and
# flops in the order of the cluster's set, the other ties
proc cluster_cells {cluster kind} {
    set block [ord::get_db_block]
    set cells [dict create {*}$::env(SPARE_SET_$kind)]
    set ties {}
    for {set k 0} {$k < [dict get $cells tie]} {incr k} {
        lappend ties spare_${cluster}_tie$k
    }
    dict unset cells tie
    set names {}
    dict for {function count} $cells {
        for {set k 0} {$k < $count} {incr k} {
            lappend names spare_${cluster}_[string tolower $function]_$k
        }
    }
    set insts {}
    foreach name [concat [lrange $ties 0 0] $names [lrange $ties 1 end]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "spare cell $name does not exist"
        }
        lappend insts $inst
    }
    return $insts
}

# Registers and clock gates whose names begin with one of the comma-separated prefixes, as
# {x y} centres in database units. Registers held to a placement region are left out.
proc prefix_registers {prefixes {free_only 0}} {
    set centres {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDF|DFF|DHL|ICG)} [[$inst getMaster] getName]]} continue
        if {$free_only && [$inst getGroup] ne "NULL"} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix [split $prefixes ,] {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                set box [$inst getBBox]
                lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
    return $centres
}

# The register centre with the most of the others within reach (um, Manhattan), the first such in
# the database's order
proc densest_point {centres reach} {
    set reach [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set best {}
    set best_count -1
    foreach centre $centres {
        lassign $centre x y
        set count 0
        foreach other $centres {
            if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $reach} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $centre
            set best_count $count
        }
    }
    return $best
}
