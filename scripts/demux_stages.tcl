# Demux stages and partition input pins along the column of the final top
read_db $::env(PLACES_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(PLACES_REPORT) w]

proc um {value} {
    format %.2f [expr {$value / $::dbu}]
}

# partition outlines and pitch
set previous {}
for {set i 0} {$i < 8} {incr i} {
    set box [[$block findInst u_stream$i] getBBox]
    set line "u_stream$i x [um [$box xMin]] to [um [$box xMax]], y [um [$box yMin]] to [um [$box yMax]],\
        height [um [expr {[$box yMax] - [$box yMin]}]]"
    if {$previous ne ""} {
        append line ", pitch [um [expr {[$box yMin] - [$previous yMin]}]],\
            channel below [um [expr {[$box yMin] - [$previous yMax]}]]"
    }
    puts $report $line
    set previous $box
}

# in_ and cfg_ pins of each partition
for {set i 0} {$i < 8} {incr i} {
    set lows {}
    set highs {}
    set lefts {}
    foreach iterm [[$block findInst u_stream$i] getITerms] {
        if {![regexp {^(in_|cfg_)} [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend lows [$box yMin]
        lappend highs [$box yMax]
        lappend lefts [$box xMin]
    }
    set low [tcl::mathfunc::min {*}$lows]
    set high [tcl::mathfunc::max {*}$highs]
    set pins_x($i) [tcl::mathfunc::min {*}$lefts]
    set pins_y($i) [expr {($low + $high) / 2.0}]
    puts $report "u_stream$i in_/cfg_ pins: [llength $lows] at x [um $pins_x($i)], y [um $low] to [um $high],\
        middle [um $pins_y($i)]"
}

# Registers of each stage copy, as data (the 64-bit word), valid (the word's valid strobes) and all
set patterns {
    R1        {^u_demux\.r1_}
    R2        {^u_demux\.r2_}
    R3_half0  {^u_demux\.g_half\[0\]\.r3_}
    R3_half1  {^u_demux\.g_half\[1\]\.r3_}
    R4_pair0  {^u_demux\.g_pair\[0\]\.r4_}
    R4_pair1  {^u_demux\.g_pair\[1\]\.r4_}
    R4_pair2  {^u_demux\.g_pair\[2\]\.r4_}
    R4_pair3  {^u_demux\.g_pair\[3\]\.r4_}
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {stage pattern} $patterns {
        if {![regexp $pattern $name]} continue
        set box [$inst getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        lappend cells($stage,all) $centre
        if {[regexp {r[1-4]_data\[} $name]} {
            lappend cells($stage,data) $centre
        }
        if {[regexp {r[12]_valid\$|r[34]_in_valid\[} $name]} {
            lappend cells($stage,valid) $centre
        }
    }
}

foreach {stage pattern} $patterns {
    foreach kind {data valid all} {
        if {![info exists cells($stage,$kind)]} {
            error "no $kind registers of $stage in $::env(PLACES_DB)"
        }
        set xs {}
        set ys {}
        foreach centre $cells($stage,$kind) {
            lappend xs [lindex $centre 0]
            lappend ys [lindex $centre 1]
        }
        set count [llength $xs]
        set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
        set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
        set centre_of($stage,$kind) [list $mean_x $mean_y]
        puts $report "$stage $kind: $count registers, mean centre ([um $mean_x], [um $mean_y]),\
            x [um [tcl::mathfunc::min {*}$xs]] to [um [tcl::mathfunc::max {*}$xs]],\
            y [um [tcl::mathfunc::min {*}$ys]] to [um [tcl::mathfunc::max {*}$ys]]"
    }
}

# distances between mean centres, and from R4 to the pins of its two partitions
proc distance {label from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {abs($x1 - $x0)}]
    set dy [expr {abs($y1 - $y0)}]
    puts $::report "$label: dx [um $dx], dy [um $dy], Manhattan [um [expr {$dx + $dy}]],\
        straight [um [expr {hypot($dx, $dy)}]]"
}

foreach kind {data valid all} {
    distance "R1 to R2 ($kind)" $centre_of(R1,$kind) $centre_of(R2,$kind)
    for {set half 0} {$half < 2} {incr half} {
        distance "R2 to R3_half$half ($kind)" $centre_of(R2,$kind) $centre_of(R3_half$half,$kind)
    }
    for {set pair 0} {$pair < 4} {incr pair} {
        set half [expr {$pair / 2}]
        distance "R3_half$half to R4_pair$pair ($kind)" $centre_of(R3_half$half,$kind) $centre_of(R4_pair$pair,$kind)
        foreach stream [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            distance "R4_pair$pair ($kind) to u_stream$stream pins" $centre_of(R4_pair$pair,$kind) \
                [list $pins_x($stream) $pins_y($stream)]
        }
    }
}
# each held stage along the column from its place in revision G of the plan: the R4 copies at the
# channel of their pair, each R3 copy one held box beyond the middle of its inner R4's channel
# on the side away from R2, and the assemblers' pair registers at the middle of the out_ pins of
# the nearer partition of their pair
proc channel_middle {below} {
    set south [[$::block findInst u_stream$below] getBBox]
    set north [[$::block findInst u_stream[expr {$below + 1}]] getBBox]
    expr {([$south yMax] + [$north yMin]) / 2.0}
}
proc out_middle {partition} {
    set ys {}
    foreach iterm [[$::block findInst $partition] getITerms] {
        if {![string match out_* [[$iterm getMTerm] getName]]} continue
        lappend ys [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
    }
    expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}
}
proc box_height {stage} {
    set group [$::block findGroup $stage]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        error "no held box $stage in $::env(PLACES_DB)"
    }
    set boxes [[$group getRegion] getBoundaries]
    expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] - [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]}
}
foreach {label pattern place description} {
    R3_half0       {^u_demux\.g_half\[0\]\.}  {[channel_middle 2] - [box_height demux_r3_south]} "one box south of the channel above u_stream2"
    R3_half1       {^u_demux\.g_half\[1\]\.}  {[channel_middle 4] + [box_height demux_r3_north]} "one box north of the channel above u_stream4"
    R4_pair0       {^u_demux\.g_pair\[0\]\.}  {[channel_middle 0]}  "the channel above u_stream0"
    R4_pair1       {^u_demux\.g_pair\[1\]\.}  {[channel_middle 2]}  "the channel above u_stream2"
    R4_pair2       {^u_demux\.g_pair\[2\]\.}  {[channel_middle 4]}  "the channel above u_stream4"
    R4_pair3       {^u_demux\.g_pair\[3\]\.}  {[channel_middle 6]}  "the channel above u_stream6"
    u_link0_pair0  {^u_link0\.g_pair\[0\]\.}  {[out_middle u_stream1]} "u_stream1's out_ pins"
    u_link0_pair1  {^u_link0\.g_pair\[1\]\.}  {[out_middle u_stream2]} "u_stream2's out_ pins"
    u_link1_pair0  {^u_link1\.g_pair\[0\]\.}  {[out_middle u_stream5]} "u_stream5's out_ pins"
    u_link1_pair1  {^u_link1\.g_pair\[1\]\.}  {[out_middle u_stream6]} "u_stream6's out_ pins"
} {
    set middle [expr $place]
    set offsets {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $name] || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend offsets [expr {([$box yMin] + [$box yMax]) / 2.0 - $middle}]
    }
    if {![llength $offsets]} {
        error "no registers of $label in $::env(PLACES_DB)"
    }
    set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set farthest [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
    puts $report "$label along the column from $description (y [um $middle]):\
        [llength $offsets] registers, mean [um $mean], farthest [um $farthest]"
}
# fill of each held box: the area of the cells that stand in it, hold buffers (hold<N>) among
# them, against the box's area
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || ![regexp {^(demux_r[34]|link[01]_pair)} [$group getName]]} continue
    foreach box [$region getBoundaries] {
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        set area 0.0
        set hold_area 0.0
        set box_cells 0
        set holds 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
            lassign [$inst getLocation] x y
            if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
            set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
            set area [expr {$area + $cell_area}]
            incr box_cells
            if {[string match hold* [$inst getName]]} {
                set hold_area [expr {$hold_area + $cell_area}]
                incr holds
            }
        }
        puts $report [format "box %s: y %s to %s, %d cells with %d hold buffers, fill %.1f%% (hold buffers %.1f%%)" \
            [$group getName] [um $y0] [um $y1] $box_cells $holds [expr {100.0 * $area / $box_area}] \
            [expr {100.0 * $hold_area / $box_area}]]
    }
}
close $report
