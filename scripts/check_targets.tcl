# Outline and channel targets of the specification that sign-off does not measure, read from a
# level's layout. Each miss is printed as a pending row under the key DESIGN-TARGET.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set design $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc um {value} {
    expr {double($value) / $::dbu}
}

proc miss {target text} {
    puts "FAIL: $::design-$target  $text"
    incr ::misses
}

# the specification's targets
# We take "at 54%" as within one point either way, and "about 2:1" as the floorplan check does.
set utilization_target 0.54
set utilization_tolerance 0.01
set aspect_low 1.7
set aspect_high 2.3
set channel_limit 12.0

if {$design eq "dpoa_stream"} {
    # utilization of the core, macros and taps included, fill and decap cells left out
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
    puts [format "utilization %.1f%%" [expr {100 * $utilization}]]
    if {abs($utilization - $utilization_target) > $utilization_tolerance} {
        miss utilization [format "%.1f%% of the core, not within a point of the specification's %.0f%%" \
            [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
    }

    # outline, long side east-west
    set width [um [$die dx]]
    set height [um [$die dy]]
    set aspect [expr {$width / $height}]
    puts [format "outline %.2f x %.2f um, %.2f:1 east-west" $width $height $aspect]
    if {$aspect < $aspect_low || $aspect > $aspect_high} {
        miss aspect [format "outline %.2f x %.2f um is %.2f:1 east-west, not about 2:1" $width $height $aspect]
    }
} elseif {$design eq "dpoa_top"} {
    # channels between the partitions of the column, from the south
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dpoa_stream"} {
            lappend partitions [list [[$inst getBBox] yMin] $inst]
        }
    }
    if {[llength $partitions] != 8} {
        puts "FAIL: [llength $partitions] partitions in $::env(CHECK_DEF), not eight"
        exit 1
    }
    set previous ""
    foreach item [lsort -integer -index 0 $partitions] {
        set inst [lindex $item 1]
        if {$previous ne ""} {
            set channel [um [expr {[[$inst getBBox] yMin] - [[$previous getBBox] yMax]}]]
            puts [format "channel %s to %s: %.2f um" [$previous getName] [$inst getName] $channel]
            if {$channel > $channel_limit} {
                miss channels [format "the channel between %s and %s is %.2f um, over %.0f um" \
                    [$previous getName] [$inst getName] $channel $channel_limit]
            }
        }
        set previous $inst
    }
} else {
    puts "FAIL: no targets are known for $design"
    exit 1
}

if {$misses} {
    exit 1
}
puts "outline and channel targets met"
exit 0
