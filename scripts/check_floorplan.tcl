# Floorplan and scan targets of a placed level, read from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc fault {text} {
    lappend ::faults $text
}

proc layer_number {name} {
    [$::tech findLayer $name] getRoutingLevel
}

# Follows a net through buffers, hold buffers and inverters to the pins that it reaches. Each pin comes with 1
# where an odd number of inverters stands between.
proc sinks {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV|HB)} $master -> kind]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[sinks [$out getNet] [expr {$inverted ^ ($kind in {INV CKINV})}]]
                }
            }
        } else {
            lappend found [list $iterm $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list $bterm $inverted]
        }
    }
    return $found
}

proc port_side {name} {
    set bterm [$::block findBTerm $name]
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    if {[$box xMin] <= [$::die xMin]} {
        return west
    } elseif {[$box xMax] >= [$::die xMax]} {
        return east
    } elseif {[$box yMin] <= [$::die yMin]} {
        return south
    }
    return north
}

proc port_y {name} {
    set box [[lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0] getBox]
    um [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Ports matching pattern lie on this side, within reach of centre (um), on the pin layers
proc check_ports {pattern side centre reach} {
    set count 0
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
        incr count
        if {[port_side $name] ne $side} {
            fault "port $name is on the [port_side $name] edge, not the $side"
        }
        if {abs([port_y $name] - $centre) > $reach} {
            fault [format "port %s at y %.2f is over %.1f um from %.2f" $name [port_y $name] $reach $centre]
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $::env(PIN_LAYERS)} {
                    fault "port $name is on $layer, not on $::env(PIN_LAYERS)"
                }
            }
        }
    }
    if {!$count} {
        fault "no port matches $pattern"
    }
}

# utilization and outline
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {$used / $core_area}]
puts [format "core %.2f x %.2f um, utilization %.1f%%" [um [$core dx]] [um [$core dy]] [expr {100 * $utilization}]]
# The band holds for the placed level. On the final layout the target check judges utilization.
if {[info exists ::env(UTILIZATION_BAND)] && $::env(UTILIZATION_BAND) ne ""} {
    lassign $::env(UTILIZATION_BAND) least most
    if {$utilization < $least || $utilization > $most} {
        fault [format "utilization %.1f%% is outside the planned band of %.0f%% to %.0f%%" \
            [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $most}]]
    }
}

# routing layers, against the specification's top layer in the locked limits
set limits [open signoff/$::env(DESIGN).limits.toml]
if {![regexp {\ntop_layer *= *"([A-Za-z0-9]+)"} [read $limits] -> layer_limit]} {
    error "no top_layer in signoff/$::env(DESIGN).limits.toml"
}
close $limits
set top_level [layer_number $::env(MAX_ROUTING_LAYER)]
if {$top_level > [layer_number $layer_limit]} {
    fault "the flow routes up to $::env(MAX_ROUTING_LAYER), over the limit $layer_limit"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                           $odb::dbWireDecoder_VWIRE]} continue
        if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
            fault "net [$net getName] is routed on [[$decoder getLayer] getName]"
            break
        }
    }
}

# macros and keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            fault "[$inst getName] stands inside the keep-out of [$macro getName]"
        }
    }
}

source $::env(CHECK_LEVEL)

# scan chains
# Each chain runs from its scan_in bit through scan flops alone to its scan_out bit, and every
# scan flop stands in one chain with its enable on scan_en.
set scan_enable [$block findNet scan_en]
set enabled {}
foreach sink [sinks $scan_enable] {
    lassign $sink iterm inverted
    if {[$iterm getTypeName] eq "dbITerm" && !$inverted} {
        lappend enabled [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
set chained {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    set chain [expr {$::env(SCAN_FIRST_CHAIN) + $k}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
        set next {}
        foreach sink [sinks $net] {
            set pin [lindex $sink 0]
            if {[$pin getTypeName] eq "dbBTerm"} {
                if {[string match scan_out* [$pin getName]]} {
                    lappend next [list port [$pin getName]]
                }
            } elseif {[[$pin getMTerm] getName] eq "SI"} {
                lappend next [list SI $pin]
            }
        }
        if {[llength $next] != 1} {
            fault "chain $chain forks or stops after $length flops, at net [$net getName]"
            break
        }
        lassign [lindex $next 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                fault "chain $chain ends on port $target"
            }
            break
        }
        set inst [$target getInst]
        if {[dict exists $chained [$inst getName]]} {
            fault "chain $chain meets [$inst getName] a second time"
            break
        }
        dict set chained [$inst getName] $chain
        if {"[$inst getName]/SE" ni $enabled} {
            fault "[$inst getName] has its scan enable off scan_en"
        }
        set net [[$inst findITerm QN] getNet]
        incr length
    }
    puts "chain $chain: $length flops"
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        fault "scan flop [$inst getName] is in no chain"
    }
}

# spare cells
# Each cluster holds its planned set inside its logic region, none of it SLVT, and registers of the
# unit or stage that it serves stand within 10 um of its centre (Manhattan, from the middle of the
# cluster's box). A spare's inputs hang on a spare tie, a gate's output is open, and a flop's output
# goes only down its chain while its clock comes from clk.
source flow/$::env(DESIGN)/spare_regions.tcl
set regions [spare_regions]
set spare_reach 10.0
set spare_near 4
set planned [dict create]
set cluster_region [dict create]
set cluster_registers [dict create]
foreach {cluster region place kind registers} $::env(SPARE_CLUSTERS) {
    if {![dict exists $regions $region]} {
        fault "spare cluster $cluster names no region of this level ($region)"
        continue
    }
    dict set cluster_region $cluster $region
    dict set cluster_registers $cluster $registers
    dict set planned $cluster [dict create {*}$::env(SPARE_SET_$kind)]
}
set clocked {}
foreach sink [sinks [[$block findBTerm clk] getNet]] {
    set pin [lindex $sink 0]
    if {[$pin getTypeName] eq "dbITerm"} {
        dict set clocked [[$pin getInst] getName] 1
    }
}
set found [dict create]
set cluster_boxes [dict create]
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    incr spare_count
    set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    if {[string match *_ASAP7_75t_SL $master]} {
        fault "spare $name is SLVT ($master)"
    }
    regsub {_ASAP7_75t_[A-Z]+$} $master {} function
    if {[string match TIELO* $function]} {
        set function tie
    }
    set box [$inst getBBox]
    if {![regexp {^spare_(.+)_(tie[0-9]+|[a-z0-9]+_[0-9]+)$} $name -> cluster] ||
        ![dict exists $cluster_region $cluster]} {
        fault "spare $name belongs to no planned cluster"
    } else {
        dict incr found $cluster,$function
        dict lappend cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign [dict get $regions [dict get $cluster_region $cluster]] x0 y0 x1 y1
        if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
            fault "spare $name stands outside its logic region [dict get $cluster_region $cluster]"
        }
    }
    if {![$inst isFixed]} {
        fault "spare $name is not fixed in place"
    }
    set flop [string match SDFH* $function]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$function eq "tie" || $net eq "NULL"} continue
            if {!$flop} {
                fault "spare $name drives net [$net getName]"
                continue
            }
            foreach sink [sinks $net] {
                set target [lindex $sink 0]
                if {[$target getTypeName] eq "dbBTerm" ? ![string match scan_out* [$target getName]] :
                    [[$target getMTerm] getName] ne "SI"} {
                    fault "spare $name drives [$target getName] off its chain"
                }
            }
        } elseif {[$iterm isInputSignal]} {
            if {$flop && $pin in {CLK SE SI}} {
                if {$pin eq "CLK" && ![dict exists $clocked $name]} {
                    fault "spare $name is not clocked from clk"
                }
                continue
            }
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                fault "spare $name/$pin is not tied low"
            }
        }
    }
}
puts [format "spare cells: %d, %.1f um2" $spare_count $spare_area]

# registers and clock gates by name, for the clusters' reach
set register_centres {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|DHL|ICG)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend register_centres [list [string map {\\ {}} [$inst getName]] \
        [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
dict for {cluster functions} $planned {
    set line {}
    dict for {function count} $functions {
        set have [expr {[dict exists $found $cluster,$function] ? [dict get $found $cluster,$function] : 0}]
        lappend line "$function $have"
        if {$have != $count} {
            fault "cluster $cluster holds $have spare $function, planned $count"
        }
    }
    if {![dict exists $cluster_boxes $cluster]} {
        puts "spares of $cluster: [join $line {, }]"
        continue
    }
    set boxes [dict get $cluster_boxes $cluster]
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] +
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] +
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]) / 2.0}]
    set near 0
    foreach entry $register_centres {
        lassign $entry name register_x register_y
        if {abs($register_x - $x) + abs($register_y - $y) > $spare_reach * $dbu} continue
        foreach prefix [split [dict get $cluster_registers $cluster] ,] {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                incr near
                break
            }
        }
    }
    puts [format "spares of %s at (%.1f, %.1f) um: %s; %d registers of %s within %.0f um" $cluster [um $x] [um $y] \
        [join $line {, }] $near [dict get $cluster_registers $cluster] $spare_reach]
    if {$near < $spare_near} {
        fault [format "spare cluster %s has %d registers of %s within %.0f um of its centre, fewer than %d" \
            $cluster $near [dict get $cluster_registers $cluster] $spare_reach $spare_near]
    }
}

if {[llength $faults]} {
    foreach text [lrange $faults 0 49] {
        puts "FAIL: $text"
    }
    puts "[llength $faults] faults"
    exit 1
}
puts "floorplan and scan targets met"
exit 0
