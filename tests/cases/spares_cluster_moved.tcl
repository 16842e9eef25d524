# Bad input for the spare cell check: the first cluster that the level plans moves, whole, to the
# place in its logic region, clear of every keep-out, that lies farthest from the registers it
# serves.
source flow/$::env(DESIGN)/spare_regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SPARE_CLUSTERS) cluster region place kind registers
lassign [dict get [spare_regions] $region] region_x0 region_y0 region_x1 region_y1

set cells {}
foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} {
        lappend cells $inst
    }
}
set x0 [tcl::mathfunc::min {*}[lmap inst $cells { [$inst getBBox] xMin }]]
set y0 [tcl::mathfunc::min {*}[lmap inst $cells { [$inst getBBox] yMin }]]
set x1 [tcl::mathfunc::max {*}[lmap inst $cells { [$inst getBBox] xMax }]]
set y1 [tcl::mathfunc::max {*}[lmap inst $cells { [$inst getBBox] yMax }]]

set centres {}
set keep_outs {}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix [split $registers ,] {
        if {[string equal -length [string length $prefix] $prefix $name]} {
            lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
}

# whole sites and pairs of rows, on a 2 um search grid
set site 54
set rows 540
set best {}
set best_distance -1
for {set dx [expr {($region_x0 - $x0) / $site * $site + $site}]} {$x1 + $dx <= $region_x1} {incr dx [expr {37 * $site}]} {
    for {set dy [expr {($region_y0 - $y0) / $rows * $rows + $rows}]} {$y1 + $dy <= $region_y1} {incr dy [expr {4 * $rows}]} {
        set clear 1
        foreach keep $keep_outs {
            lassign $keep kx0 ky0 kx1 ky1
            if {$x0 + $dx < $kx1 && $kx0 < $x1 + $dx && $y0 + $dy < $ky1 && $ky0 < $y1 + $dy} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set centre_x [expr {($x0 + $x1) / 2 + $dx}]
        set centre_y [expr {($y0 + $y1) / 2 + $dy}]
        set nearest ""
        foreach centre $centres {
            set distance [expr {abs([lindex $centre 0] - $centre_x) + abs([lindex $centre 1] - $centre_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $best_distance} {
            set best [list $dx $dy]
            set best_distance $nearest
        }
    }
}
lassign $best dx dy
foreach inst $cells {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
}
puts [format "moved cluster %s by (%.2f, %.2f) um, %.1f um from the nearest register of %s" $cluster \
    [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] [expr {$best_distance / double($dbu)}] $registers]
