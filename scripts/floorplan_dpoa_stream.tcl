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
# One register for each bit of the tunnel data, configuration and stream ports, within 10 um of the
# die edge on its ports' side and beside the span of those pins, give or take 2.5 um
proc pin_span {ports} {
    set lows {}
    set highs {}
    foreach bterm $ports {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend lows [$box yMin]
                lappend highs [$box yMax]
            }
        }
    }
    list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]
}
set west_ports {}
set east_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match in_* $name] || [string match cfg_* $name]} {
        lappend west_ports $bterm
    } elseif {[string match out_* $name]} {
        lappend east_ports $bterm
    }
}
set port_registers {
    input         west in_  INPUT  {^u_ingress\.in_[a-z]+_q}
    configuration west cfg_ INPUT  {^u_regs\.cfg_[a-z]+_q}
    output        east out_ OUTPUT {^u_egress\.out_}
}
foreach {kind side prefix direction pattern} $port_registers {
    set bits 0
    foreach bterm [$block getBTerms] {
        if {[string match $prefix* [$bterm getName]] && [$bterm getIoType] eq $direction} {
            incr bits
        }
    }
    lassign [pin_span [set ${side}_ports]] span_low span_high
    set count 0
    set depth {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $name] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        incr count
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set from_edge [um [expr {$side eq "west" ? $x - [$die xMin] : [$die xMax] - $x}]]
        lappend depth $from_edge
        if {$from_edge > 10.0} {
            fault [format "%s register %s stands %.1f um from the %s edge" $kind $name $from_edge $side]
        }
        if {[um $y] < [um $span_low] - 2.5 || [um $y] > [um $span_high] + 2.5} {
            fault [format "%s register %s at y %.2f um is off its pins, %.2f to %.2f um" $kind $name [um $y] \
                [um $span_low] [um $span_high]]
        }
    }
    if {$count != $bits} {
        fault "$count $kind registers for $bits port bits"
    }
    if {$count} {
        puts [format "%s registers: %d, %.1f to %.1f um from the %s edge" $kind $count \
            [tcl::mathfunc::min {*}$depth] [tcl::mathfunc::max {*}$depth] $side]
    }
}
