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

# port registers
# One register for each bit of the tunnel data, configuration and stream output ports, within 10 um
# of the die edge on its ports' side and within 5 um of the span of its own group's pins along it
set port_registers {
    input         west in_  INPUT  {^u_ingress\.in_[a-z]+_q}
    configuration west cfg_ INPUT  {^u_regs\.cfg_[a-z]+_q}
    output        east out_ OUTPUT {^u_egress\.out_}
}
foreach {kind side prefix direction pattern} $port_registers {
    set bits 0
    set lows {}
    set highs {}
    foreach bterm [$block getBTerms] {
        if {![string match $prefix* [$bterm getName]] || [$bterm getIoType] ne $direction} continue
        incr bits
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend lows [$box yMin]
                lappend highs [$box yMax]
            }
        }
    }
    if {!$bits} {
        fault "no $direction port begins with $prefix"
        continue
    }
    set span_low [um [tcl::mathfunc::min {*}$lows]]
    set span_high [um [tcl::mathfunc::max {*}$highs]]
    set count 0
    set depth {}
    set heights {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $name] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        incr count
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        set from_edge [um [expr {$side eq "west" ? $x - [$die xMin] : [$die xMax] - $x}]]
        lappend depth $from_edge
        lappend heights $y
        if {$from_edge > 10.0} {
            fault [format "%s register %s stands %.1f um from the %s edge" $kind $name $from_edge $side]
        }
        if {$y < $span_low - 5.0 || $y > $span_high + 5.0} {
            fault [format "%s register %s at y %.2f um stands over 5 um off its pins, %.2f to %.2f um" $kind $name $y \
                $span_low $span_high]
        }
    }
    if {$count != $bits} {
        fault "$count $kind registers for $bits port bits"
    }
    if {$count} {
        puts [format "%s registers: %d, %.1f to %.1f um from the %s edge, y %.2f to %.2f um beside pins at %.2f to %.2f um" \
            $kind $count [tcl::mathfunc::min {*}$depth] [tcl::mathfunc::max {*}$depth] $side \
            [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights] $span_low $span_high]
    }
}
