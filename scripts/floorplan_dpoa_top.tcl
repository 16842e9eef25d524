# Targets of the top, sourced by check_floorplan.tcl

# column: eight partitions in one column, none flipped, u_stream0 at the south
set partitions [lsort -dictionary -index 0 [lmap inst $macros { list [$inst getName] $inst }]]
if {[llength $partitions] != 8} {
    fault "[llength $partitions] partitions, not eight"
}
set previous ""
foreach item $partitions {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        fault "[$inst getName] is [$inst getOrient], not R0"
    }
    if {$previous ne ""} {
        set below [$previous getBBox]
        if {[$box xMin] != [$below xMin]} {
            fault "[$inst getName] is out of the column"
        }
        set channel [um [expr {[$box yMin] - [$below yMax]}]]
        if {$channel < $::env(PARTITION_CHANNEL) - 0.01 || $channel > 12.0} {
            fault [format "channel below %s is %.2f um" [$inst getName] $channel]
        }
    }
    set previous $inst
}

# strips: the demux on the west, the link assemblers on the east
set column [[lindex $partitions 0 1] getBBox]
set west_strip [um [expr {[$column xMin] - [$core xMin]}]]
set east_strip [um [expr {[$core xMax] - [$column xMax]}]]
if {abs($west_strip - $::env(WEST_STRIP)) > 1.0 || abs($east_strip - $::env(EAST_STRIP)) > 1.0} {
    fault [format "strips are %.2f um west and %.2f um east" $west_strip $east_strip]
}

# pins: router port and clk at the middle of the west edge, each PHY port at the middle of its
# half of the east edge
set middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set pitch [expr {[[[lindex $partitions 1 1] getBBox] yMin] - [$column yMin]}]
set half [expr {[$column yMin] + 1.5 * $pitch + [$column dy] / 2}]
set south_middle [um $half]
set north_middle [um [expr {$half + 4 * $pitch}]]
check_ports rtr_* west $middle [expr {$::env(ROUTER_PIN_SPAN) / 2.0 + 0.5}]
check_ports rst_n west $middle [expr {$::env(ROUTER_PIN_SPAN) / 2.0 + 0.5}]
check_ports clk west $middle 1.0
check_ports irq* west $middle [um [$die dy]]
check_ports scan_* west $middle [um [$die dy]]
check_ports phy0_* east $south_middle [expr {$::env(PHY_PIN_SPAN) / 2.0 + 0.5}]
check_ports phy1_* east $north_middle [expr {$::env(PHY_PIN_SPAN) / 2.0 + 0.5}]
