source flow/checks.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/load.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
check_constrained

# synthesized area against the fixed core
# The outline was fixed at RTL freeze, and the top, its channels and supply crossings are built
# around it. We only report here how full the netlist would make it, since the floorplan check
# judges the placed utilization against the plan's band.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQN(x[0-9]_ASAP7_75t_.+)$} [$master getName] -> suffix]} {
        set scan_area [expr {$scan_area + [master_area [$db findMaster SDFH$suffix]] - [master_area $master]}]
    }
}
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set expected [expr {(($cell_area + $scan_area) * $::env(CELL_GROWTH) + $macro_area) / ($width * $height)}]
puts [format "cells %.0f um2, scan swap %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]
puts [format "core %.3f x %.3f um, expected utilization after routing %.1f%%" $width $height [expr {100 * $expected}]]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# register files
# One row on the south core edge, centred, as two facing pairs. The west one of each pair is
# mirrored so that both face the pair's pin channel, and the pairs stand back to back.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
    error "expected four register files, found [llength $srams]"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set channel $::env(SRAM_CHANNEL)
set pair_width [expr {2 * $sram_width + $channel}]
# The second pair stands a multiple of 0.144 um east of the first, where the M3 and M5 tracks
# repeat, so that its pins meet the vertical tracks as the first pair's do. Abutted at 24.72 um,
# the router could not reach two pins of the last register file without a spacing fault.
set pair_step [expr {ceil($pair_width / 0.144) * 0.144}]
# The first pair keeps one phase to those tracks too: its west edge sits 0.036 um past a multiple
# of 0.144 um, as in every layout that routed clean, which on the 0.054 um sites puts it on a
# 0.432 um grid from 0.324 um. A core 0.432 um wider once centred the row half a track period
# away, and the router left 1,385 spacing faults at the register file pins.
set centred [expr {$margin + ($width - $pair_step - $pair_width) / 2}]
set row_x [expr {0.324 + round(($centred - 0.324) / 0.432) * 0.432}]
set row_y $margin
foreach {west east} $srams pair {0 1} {
    set x [expr {$row_x + $pair * $pair_step}]
    place_macro -macro_name $west -location [list $x $row_y] -orientation MY -exact
    place_macro -macro_name $east -location [list [expr {$x + $sram_width + $channel}] $row_y] -orientation R0 -exact
}
foreach name $srams {
    [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# rows and taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# pins
# Tunnel data and configuration enter at the middle of the west edge and the stream leaves at
# the middle of the east edge, so that every instance in the column sees the same wires. The
# top's layout and budgets are built round the pins of release 1.3, so every build puts each
# pin exactly there.
source flow/pin_plan.tcl
place_planned_pins $::env(PIN_PLAN)

# port registers
# The registers on the partition's ports are held in a region beside the pins that they serve, so
# that each port's wire inside the partition is the same short one in every build, and the input
# and output budgets are spent outside. A lane between each region and the core edge stays free for
# the ports' buffers.
set die [$block getDieArea]
set row_height 0.27
set site_width 0.054
foreach {name edge pins prefixes} $::env(PORT_REGIONS) {
    set lows {}
    set highs {}
    foreach bterm [$block getBTerms] {
        foreach pattern [split $pins ,] {
            if {![string match $pattern [$bterm getName]]} continue
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend lows [$box yMin]
                    lappend highs [$box yMax]
                }
            }
        }
    }
    if {![llength $lows]} {
        error "no pin matches $pins"
    }
    set y0 [expr {$margin + floor(([tcl::mathfunc::min {*}$lows] / double($dbu) - $::env(PORT_SPAN_MARGIN) - $margin) / $row_height) * $row_height}]
    set y1 [expr {$margin + ceil(([tcl::mathfunc::max {*}$highs] / double($dbu) + $::env(PORT_SPAN_MARGIN) - $margin) / $row_height) * $row_height}]
    if {$edge eq "west"} {
        set x0 [expr {ceil(($margin + $::env(PORT_LANE)) / $site_width) * $site_width}]
        set x1 [expr {floor(([$die xMin] / double($dbu) + $::env(PORT_DEPTH)) / $site_width) * $site_width}]
    } else {
        set x0 [expr {ceil(([$die xMax] / double($dbu) - $::env(PORT_DEPTH)) / $site_width) * $site_width}]
        set x1 [expr {floor(($margin + $width - $::env(PORT_LANE)) / $site_width) * $site_width}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach prefix [split $prefixes ,] {
            if {[string equal -length [string length $prefix] $prefix $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {!$members} {
        error "no register of $prefixes"
    }
    puts [format "%s: %d registers at x %.3f to %.3f um, y %.3f to %.3f um" $name $members $x0 $x1 $y0 $y1]
}

write_db $::env(RESULTS)/2_1_floorplan.odb
