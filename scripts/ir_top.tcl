# Static IR drop of the top, with each partition's current drawn where the top feeds it
foreach name {IR_DEF IR_TOP_CONFIG IR_TOP_LIMITS IR_STREAM_CONFIG IR_TOP_POWER IR_TOP_REPORT IR_STREAM_REPORT IR_STREAM_IR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL: $name names [expr {[info exists ::env($name)] ? $::env($name) : {nothing}}], which does not exist"
        exit 1
    }
}
set out $::env(IR_OUT)
file mkdir $out

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IR_DEF)
puts "layout $::env(IR_DEF)"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# kit resistances
# Per square, the platform's wire resistance per um at each layer's minimum width, and per cut.
# The platform gives M8, M9 and V9 none, so they take M7's and V8's.
set ohms {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}

# supply
# The typical corner's supply, at which the workload's power is given
set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# bumps and limit
proc config_points {text net} {
    set start [string first "sources.$net =" $text]
    set end [string first "\n\]" $text $start]
    if {$start < 0 || $end < 0} {
        fail "no sources.$net in the configuration"
    }
    set body [string range $text $start $end]
    set points {}
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
        lappend points [list $layer $x $y]
    }
    if {![llength $points]} {
        fail "sources.$net in the configuration has no points"
    }
    return $points
}

set top_config [read_text $::env(IR_TOP_CONFIG)]
set stream_config [read_text $::env(IR_STREAM_CONFIG)]
foreach net {VDD VSS} {
    set sources($net) [config_points $top_config $net]
    set feeds($net) [config_points $stream_config $net]
}
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read_text $::env(IR_TOP_LIMITS)] -> limit_pct]} {
    fail "no ir_drop_pct in $::env(IR_TOP_LIMITS)"
}

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# Each bump point becomes a square as wide as the M9 strap under it. The solver puts sources on the
# net's top layer alone.
set source_size 2.0
foreach net {VDD VSS} {
    set top_level 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    set top_layer [[$tech findRoutingLayer $top_level] getName]
    set file [open $out/$net.vsrc w]
    foreach point $sources($net) {
        lassign $point layer x y
        if {$layer ne $top_layer} {
            fail "source ($x, $y) of $net is on $layer, not on the net's top layer $top_layer"
        }
        puts $file "$x,$y,$source_size,[expr {$net eq {VDD} ? $volts : 0}]"
    }
    close $file
    puts "$net: [llength $sources($net)] source points"
}

# top's own cells
# Their power is the workload's, cell by cell, as the top's sign-off run gives it
set top_power 0.0
set powers [dict create]
foreach line [lrange [split [read_text $::env(IR_TOP_POWER)] \n] 1 end] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "unparsed line in $::env(IR_TOP_POWER): $line"
    }
    set watts [lindex $fields 5]
    if {$watts > 0} {
        dict set powers [lindex $fields 0] $watts
    }
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
        set top_power [expr {$top_power + [dict get $powers $name]}]
        dict unset powers $name
    }
}
set missing [expr {[tcl::mathop::+ 0.0 {*}[dict values $powers]]}]
if {$missing > 0.01 * $top_power} {
    fail [format "%.3f mW of the workload's power is on cells that the layout does not have" [expr {1e3 * $missing}]]
}
puts [format "top cells: %.2f mW" [expr {1e3 * $top_power}]]

# partition's power
# Its own run's figure, and the same with each SRAM at the specification's 1.5 mW in place of
# what sign-off counts for it
set report [read_text $::env(IR_STREAM_REPORT)]
foreach key {power_mw macro_power_mw} {
    set pattern [format {"figures": \{[^\}]*"%s": ([-0-9.eE+]+)} $key]
    if {![regexp $pattern $report -> figure($key)]} {
        fail "no $key among the figures of $::env(IR_STREAM_REPORT)"
    }
}
set sram_master fakeregfile_128x64
set sram_mw 1.5
set srams [regexp -all "\t$sram_master\t" [read_text [file dirname $::env(IR_STREAM_REPORT)]/power/instances.tsv]]
if {!$srams} {
    fail "no $sram_master in the partition's power report"
}
set stream_mw(signoff) $figure(power_mw)
set stream_mw(spec) [expr {$figure(power_mw) - $figure(macro_power_mw) + $srams * $sram_mw}]
puts [format "partition: %.2f mW in its sign-off run, %.2f mW with %d SRAMs at %.1f mW" \
    $stream_mw(signoff) $stream_mw(spec) $srams $sram_mw]

# Both levels are judged at each run's own power. The top's sign-off takes each partition at its
# own run's figure unless its configuration types in another, which it must not, and its
# partitions' power must then be eight times that figure.
if {[regexp -line {^\s*macro_mw\.dpoa_stream\s*=\s*([-0-9.eE+]+)} $top_config -> configured_mw]} {
    fail [format "macro_mw.dpoa_stream is %.2f mW in %s, so the top's sign-off does not take the partition at its own run's %.2f mW" \
        $configured_mw $::env(IR_TOP_CONFIG) $stream_mw(signoff)]
}
set top_report [read_text $::env(IR_TOP_REPORT)]
set partition_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpoa_stream"} {
        incr partition_count
    }
}
if {![regexp {"figures": \{[^\}]*"macro_power_mw": ([-0-9.eE+]+)} $top_report -> top_macro_mw]} {
    fail "no macro_power_mw among the figures of $::env(IR_TOP_REPORT)"
} elseif {abs($top_macro_mw - $partition_count * $stream_mw(signoff)) > 0.1} {
    fail [format "the top's sign-off counts %.2f mW for its partitions, not %d x %.2f mW" \
        $top_macro_mw $partition_count $stream_mw(signoff)]
} else {
    puts [format "partitions in the top's sign-off: %.2f mW, %d x their own run's %.2f mW" \
        $top_macro_mw $partition_count $stream_mw(signoff)]
}

# partition's own drop
# The two levels' drops add, so each rail's sum is held to the specification's 3%. The partition's
# own drop is its sign-off run's. At the specification's power it is that drop scaled with the
# partition's power, an estimate, since the register files' share of the current falls most.
set total_limit_pct 3.0
foreach net {VDD VSS} {
    set pattern [format {"name": "drop/%s",\s*"status": "[a-z]+",\s*"text": "([0-9.]+) %%} $net]
    if {![regexp $pattern $report -> own_pct(signoff,$net)]} {
        fail "no drop/$net among the ir items of $::env(IR_STREAM_REPORT)"
    }
    set own_pct(spec,$net) [expr {$own_pct(signoff,$net) * $stream_mw(spec) / $stream_mw(signoff)}]
    puts [format "partition %s: %.2f%% in its sign-off run, about %.2f%% at the specification's power" \
        $net $own_pct(signoff,$net) $own_pct(spec,$net)]
}

# partition's feed currents
# The partition's own run feeds its grid at the crossings of the top's M7 straps with its M6 pins.
# The current of each feed point is the sum over the M6 segments that leave a small window around
# it in that run. The file gives magnitudes only, which is enough, since every feed point is at
# the supply and current only leaves it.
proc feed_currents {net points} {
    set window 0.33
    set rows [dict create]
    set index 0
    foreach point $points {
        lassign $point layer x y
        dict lappend rows [format %.4f $y] [list $index $x]
        set current($index) 0.0
        incr index
    }
    set path $::env(IR_STREAM_IR)/$net.current.csv
    if {![file exists $path]} {
        fail "$path does not exist"
    }
    set file [open $path]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 7} {
            fail "unparsed line in $path: $line"
        }
        lassign $fields layer0 x0 y0 layer1 x1 y1 amps
        set ends {}
        foreach {layer x y} [list $layer0 $x0 $y0 $layer1 $x1 $y1] {
            set found -1
            if {$layer eq "M6" && [dict exists $rows $y]} {
                foreach feed [dict get $rows $y] {
                    if {abs($x - [lindex $feed 1]) <= $window} {
                        set found [lindex $feed 0]
                    }
                }
            }
            lappend ends $found
        }
        lassign $ends end0 end1
        if {$end0 != $end1} {
            foreach end $ends {
                if {$end >= 0} {
                    set current($end) [expr {$current($end) + $amps}]
                }
            }
        }
    }
    close $file
    set currents {}
    for {set i 0} {$i < $index} {incr i} {
        lappend currents $current($i)
    }
    return $currents
}

foreach net {VDD VSS} {
    set currents($net) [feed_currents $net $feeds($net)]
    set drawn [expr {1e3 * $volts * [tcl::mathop::+ 0.0 {*}$currents($net)]}]
    puts [format "partition %s: %d feed points, %.2f mW drawn over them in its own run" \
        $net [llength $feeds($net)] $drawn]
    if {abs($drawn - $stream_mw(signoff)) > 0.02 * $stream_mw(signoff)} {
        fail [format "the partition's feed currents on %s add up to %.2f mW, not its %.2f mW" \
            $net $drawn $stream_mw(signoff)]
    }
}

# partitions
# Each partition's supply pins leave the solver's grid, and a small tap cell on the bottom of each
# V6 array where the top's M7 crossed them draws that feed point's current. Otherwise the solver
# would put the whole current of a partition on one node, joined to the middle of each pin strap.
set tap_size 0.2
set file [open $out/taps.lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net {VDD VSS} use {POWER GROUND} {
    puts $file "MACRO ir_tap_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $tap_size BY $tap_size ;"
    puts $file "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
    puts $file "    PORT\n      LAYER M6 ;\n        RECT 0 0 $tap_size $tap_size ;\n    END\n  END $net"
    puts $file "END ir_tap_$net"
}
puts $file "END LIBRARY"
close $file
read_lef -library $out/taps.lef
set half [expr {round($tap_size * $dbu / 2)}]
foreach net {VDD VSS} {
    set tap_master($net) [[ord::get_db] findMaster ir_tap_$net]
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpoa_stream"} {
        lappend partitions $inst
    }
}
if {![llength $partitions]} {
    fail "the layout has no dpoa_stream"
}

foreach net {VDD VSS} {
    set crossings {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "M6"} continue
            lappend crossings [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach inst $partitions {
        set name [$inst getName]
        [$inst findITerm $net] disconnect
        lassign [$inst getLocation] origin_x origin_y
        set height [[$inst getMaster] getHeight]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX}} {
            fail "$name is $orient, and only R0 and MX are handled"
        }
        set box [$inst getBBox]
        set inside {}
        foreach crossing $crossings {
            lassign $crossing x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                lappend inside $crossing
            }
        }
        set index 0
        foreach point $feeds($net) amps $currents($net) {
            lassign $point layer feed_x feed_y
            set x [expr {$origin_x + round($feed_x * $dbu)}]
            set y [expr {$orient eq "R0" ? $origin_y + round($feed_y * $dbu) : $origin_y + $height - round($feed_y * $dbu)}]
            set nearest {}
            set distance [expr {$dbu / 2}]
            foreach crossing $inside {
                set d [expr {max(abs([lindex $crossing 0] - $x), abs([lindex $crossing 1] - $y))}]
                if {$d <= $distance} {
                    set nearest $crossing
                    set distance $d
                }
            }
            if {$nearest eq ""} {
                fail [format "%s feed point (%.3f, %.3f) of %s has no V6 of the top within 0.5 um" \
                    $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net]
            }
            set tap [odb::dbInst_create $block $tap_master($net) ir_feed_${name}_${net}_$index]
            $tap setLocation [expr {[lindex $nearest 0] - $half}] [expr {[lindex $nearest 1] - $half}]
            $tap setPlacementStatus FIRM
            [$tap findITerm $net] connect [$block findNet $net]
            lappend taps($net) [list $tap $amps]
            incr index
        }
        puts "$name $net: [llength $inside] crossings, $index feed points"
    }
}

# solve
# The solver takes every current as power over the supply, so a tap's power is its current times
# the supply. At the specification's power every feed point's current is scaled alike, which
# leaves more of it under the SRAMs than they then draw.
set total_fail 0
foreach case {signoff spec} {
    set scale [expr {$stream_mw($case) / $stream_mw(signoff)}]
    foreach net {VDD VSS} {
        foreach tap $taps($net) {
            lassign $tap inst amps
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$amps * $scale * $volts}]
        }
    }
    set total_mw [expr {1e3 * $top_power + [llength $partitions] * $stream_mw($case)}]

    foreach net {VDD VSS} {
        analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/${net}_$case.voltage.csv

        set worst(feeds) {0.0 none 0 0}
        set worst(cells) {0.0 none 0 0}
        set path $out/${net}_$case.voltage.csv
        set file [open $path]
        gets $file
        set nodes 0
        while {[gets $file line] >= 0} {
            lassign [split $line ,] name terminal layer x y voltage
            if {![string is double -strict $voltage]} {
                fail "unparsed line in $path: $line"
            }
            set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
            set kind [expr {[string match ir_feed_* $name] ? "feeds" : "cells"}]
            if {$drop > [lindex $worst($kind) 0]} {
                set worst($kind) [list $drop $name $x $y]
            }
            incr nodes
        }
        close $file
        if {!$nodes} {
            fail "the solver wrote no voltages for $net"
        }

        set where {}
        foreach kind {feeds cells} {
            lassign $worst($kind) drop name x y
            regsub {^ir_feed_(.*)_V[DS]{2}_[0-9]+$} $name {\1 feed} name
            lappend where [format "%s %.1f mV at %s (%.3f, %.3f)" $kind [expr {1e3 * $drop}] $name $x $y]
        }
        puts "$case $net: [join $where {, }]"
        set drop [expr {max([lindex $worst(cells) 0], [lindex $worst(feeds) 0])}]
        set pct [expr {100 * $drop / $volts}]
        set result [format "%.2f%% (%.1f mV) at %.1f mW" $pct [expr {1e3 * $drop}] $total_mw]
        if {$pct > $limit_pct} {
            puts "FAIL: dpoa_top-ir-$case-$net  $result, over this level's $limit_pct% share"
            set total_fail 1
        } else {
            puts "$case $net: $result, within this level's $limit_pct% share"
        }
        set sum [expr {$pct + $own_pct($case,$net)}]
        set result [format "top %.2f%% and partition %.2f%%, %.2f%% in all" $pct $own_pct($case,$net) $sum]
        if {$sum > $total_limit_pct} {
            puts "FAIL: dpoa_top-ir-sum-$case-$net  $result, over the specification's $total_limit_pct%"
            set total_fail 1
        } else {
            puts "$case $net sum: $result, within the specification's $total_limit_pct%"
        }
    }
}
exit $total_fail
