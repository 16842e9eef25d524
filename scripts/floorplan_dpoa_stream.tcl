# Targets of the stream partition, sourced by check_floorplan.tcl

# outline: about 2:1, long side east-west
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect < 1.7 || $aspect > 2.3} {
    fault [format "core aspect %.2f:1 is not about 2:1 east-west" $aspect]
}

# register files: one row flush with the south core edge, centred, as two facing pairs
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
if {[llength $srams] != 4} {
    fault "[llength $srams] register files, not four"
} else {
    foreach inst $srams orient {MY R0 MY R0} {
        if {[$inst getOrient] ne $orient} {
            fault "[$inst getName] is [$inst getOrient], not $orient"
        }
        if {[[$inst getBBox] yMin] != [$core yMin]} {
            fault "[$inst getName] is not flush with the south core edge"
        }
    }
    foreach {west east} $srams {
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {abs($channel - $::env(SRAM_CHANNEL)) > 0.06} {
            fault [format "pin channel of %s and %s is %.2f um" [$west getName] [$east getName] $channel]
        }
    }
    set west_gap [um [expr {[[[lindex $srams 0] getBBox] xMin] - [$core xMin]}]]
    set east_gap [um [expr {[$core xMax] - [[[lindex $srams 3] getBBox] xMax]}]]
    if {abs($west_gap - $east_gap) > 0.5} {
        fault [format "register file row is off centre: %.2f um west, %.2f um east" $west_gap $east_gap]
    }
}

# pins: tunnel data and configuration at the middle of the west edge, the stream at the middle
# of the east edge, clk at the west middle
set middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set reach [expr {[um [$core dy]] * $::env(PIN_SPAN) / 2 + 0.5}]
foreach pattern {in_* cfg_* rst_n alarm scan_*} {
    check_ports $pattern west $middle $reach
}
check_ports out_* east $middle $reach
check_ports clk west $middle 1.0
