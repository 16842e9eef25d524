# Supply points of the partition's IR check, from the top's power grid
read_db $::env(SUPPLY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / $::dbu}
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpoa_stream"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 8} {
    puts "FAIL: [llength $partitions] partitions in $::env(SUPPLY_DB), not eight"
    exit 1
}
set master [[lindex $partitions 0] getMaster]

# top's M7 straps and the partition's M6 supply pins, by net
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set pins($net) {}
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M6"} continue
            lappend pins($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# crossings, in the partition's frame
# A point sits at the middle of each crossing of a strap with a pin of its own net. Every
# partition must see the same points, since one configuration serves all eight.
proc crossings {inst net} {
    if {[$inst getOrient] ne "R0"} {
        puts "FAIL: [$inst getName] is [$inst getOrient], not R0"
        exit 1
    }
    lassign [$inst getOrigin] origin_x origin_y
    set points {}
    foreach pin $::pins($net) {
        lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
        foreach strap $::straps($net) {
            lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
            set x0 [expr {max($pin_x0, $strap_x0 - $origin_x)}]
            set x1 [expr {min($pin_x1, $strap_x1 - $origin_x)}]
            if {$x0 >= $x1} continue
            if {$strap_y0 - $origin_y > $pin_y0 || $strap_y1 - $origin_y < $pin_y1} continue
            lappend points [list [format %.3f [um [expr {($x0 + $x1) / 2.0}]]] [format %.3f [um [expr {($pin_y0 + $pin_y1) / 2.0}]]]]
        }
    }
    lsort -unique -command {apply {{a b} {
        set by_y [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}]
        if {$by_y} { return $by_y }
        expr {[lindex $a 0] < [lindex $b 0] ? -1 : [lindex $a 0] > [lindex $b 0] ? 1 : 0}
    }}} $points
}

set out [open $::env(SUPPLY_POINTS) w]
foreach net {VDD VSS} {
    set points [crossings [lindex $partitions 0] $net]
    if {![llength $points]} {
        puts "FAIL: no M7 strap of $net crosses the partition's M6 pins"
        exit 1
    }
    foreach inst [lrange $partitions 1 end] {
        if {[crossings $inst $net] ne $points} {
            puts "FAIL: [$inst getName] sees other $net crossings than [[lindex $partitions 0] getName]"
            exit 1
        }
    }
    puts $out "sources.$net = \["
    set row ""
    set line {}
    foreach point $points {
        lassign $point x y
        if {$y ne $row && [llength $line]} {
            puts $out "    [join $line {, }],"
            set line {}
        }
        set row $y
        lappend line "\[\"M6\", $x, $y\]"
    }
    puts $out "    [join $line {, }],"
    puts $out "\]"
    puts "$net: [llength $points] points"
}
close $out
puts "wrote $::env(SUPPLY_POINTS)"
exit 0
