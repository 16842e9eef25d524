# Routed wire, terminals and cell places of every signal net of a layout, as one TSV
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(WIRE_DUMP) w]

proc um {value} {
    format %.3f [expr {$value / $::dbu}]
}

proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend layers [$layer getName]
    }
}
puts $out [join [concat layers $layers] \t]

# cells
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out [join [concat inst [list [$inst getName] [$master getName] [$master getType]] \
        [centre [$inst getBBox]]] \t]
}

# Wire is the centre line of every routed segment, summed per layer. Vias and patches add no
# length, which is how the sign-off figure wire_length_um counts.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach layer $layers {
        set length($layer) 0
    }
    set vias 0
    set segments {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous {}
        set layer {}
        while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                              $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set layer [[$decoder getLayer] getName]
                set previous {}
            } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous]} {
                    incr length($layer) [expr {abs([lindex $point 0] - [lindex $previous 0]) + \
                        abs([lindex $point 1] - [lindex $previous 1])}]
                    lappend segments [concat $layer [lmap value [concat $previous $point] { um $value }]]
                }
                set previous $point
            } elseif {$step in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                incr vias
                set via [expr {$step == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set top [[$via getTopLayer] getName]
                set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
            }
        }
    }
    puts $out [join [concat net [list [$net getName] [$net getSigType] $vias] \
        [lmap layer $layers { um $length($layer) }]] \t]
    foreach segment $segments {
        puts $out [join [concat segment [list [$net getName]] $segment] \t]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        puts $out [join [concat term [list [$net getName] [$inst getName] [[$iterm getMTerm] getName] \
            [$iterm getIoType]] [centre [$iterm getBBox]]] \t]
    }
    foreach bterm [$net getBTerms] {
        puts $out [join [concat port [list [$net getName] [$bterm getName] [$bterm getIoType]] \
            [centre [$bterm getBBox]]] \t]
    }
}

# held boxes
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out [join [list region [$region getName] [um [$box xMin]] [um [$box yMin]] \
            [um [$box xMax]] [um [$box yMax]]] \t]
    }
}
close $out
puts "wrote $::env(WIRE_DUMP)"
