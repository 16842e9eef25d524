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

# units in their strips
# Synthesis keeps the units' modules, so every cell of a unit carries its instance path. The link
# assemblers split the east strip at the row boundary nearest the middle of the channel between
# the two halves of the column.
set split [expr {([[[lindex $partitions 3 1] getBBox] yMax] + [[[lindex $partitions 4 1] getBBox] yMin]) / 2}]
set row [[lindex [$block getRows] 0] getSite]
set row_height [$row getHeight]
set split [expr {[$core yMin] + round(double($split - [$core yMin]) / $row_height) * $row_height}]
set strips [dict create \
    west       [list [$core xMin] [$core yMin] [$column xMin] [$core yMax]] \
    east-south [list [$column xMax] [$core yMin] [$core xMax] $split] \
    east-north [list [$column xMax] $split [$core xMax] [$core yMax]]]
set units [dict create]
foreach {unit strip} $::env(UNIT_STRIPS) {
    dict set units $unit [dict get $strips $strip]
}
set outside [dict create]
set counted [dict create]
set channel_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set unit [lindex [split $name .] 0]
    if {[dict exists $units $unit]} {
        dict incr counted $unit
        lassign [dict get $units $unit] x0 y0 x1 y1
        if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
            dict lappend outside $unit $name
        }
    }
    # cells between the column's edges stand in a channel
    if {[$box xMax] > [$column xMin] && [$box xMin] < [$column xMax]} {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master] || [string match FILLER* $master] ||
            [string match DECAP* $master]} continue
        if {[dict exists $units $unit]} {
            set kind $unit
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set kind buffer
        } else {
            set kind other
        }
        dict incr channel_cells $kind
    }
}
dict for {unit box} $units {
    if {![dict exists $counted $unit]} {
        fault "no cell of $unit is placed"
        continue
    }
    set stray [expr {[dict exists $outside $unit] ? [llength [dict get $outside $unit]] : 0}]
    puts "$unit: [dict get $counted $unit] cells, $stray outside its strip"
    if {$stray} {
        fault "$stray cells of $unit stand outside its strip, such as [lrange [dict get $outside $unit] 0 2]"
    }
}
puts "channels: [expr {[dict size $channel_cells] ? $channel_cells : {empty}}]"
if {[dict exists $channel_cells other]} {
    fault "[dict get $channel_cells other] cells in the channels are neither buffers nor inverters"
}

# register stages, revision G of the plan
# Each place is read from the floorplan: the middle of the channel between two partitions from
# their boxes, the middle of a partition's out_ pins from its pins, and the place of an R3 copy
# one held box (its own box's height) beyond the middle of the inner R4 copy's channel on the side
# away from R2, where a box abutting a full box of that R4 copy is centred. Every register of a
# stage lies within 10 um of its place along the column, and the data registers of each R4 copy
# have their mean centre within 4 um of the middle of their channel.
proc channel_place {below} {
    set south [[lindex $::partitions $below 1] getBBox]
    set north [[lindex $::partitions [expr {$below + 1}] 1] getBBox]
    list [expr {([$south yMax] + [$north yMin]) / 2.0}] "the middle of the channel above u_stream$below"
}
proc out_place {partition} {
    set ys {}
    foreach iterm [[$::block findInst $partition] getITerms] {
        if {![string match out_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $ys]} {
        fault "$partition has no out_ pins"
        return {}
    }
    list [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}] "the middle of ${partition}'s out_ pins"
}
proc beside_place {side below stage} {
    set group [$::block findGroup $stage]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        fault "the floorplan has no held box $stage"
        return {}
    }
    set boxes [[$group getRegion] getBoundaries]
    set height [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] - \
        [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]}]
    set middle [lindex [channel_place $below] 0]
    list [expr {$side eq "south" ? $middle - $height : $middle + $height}] \
        "one held box $side of the middle of the channel above u_stream$below"
}
set stage_places {
    {^u_demux\.g_pair\[0\]\.}  {channel_place 0}
    {^u_demux\.g_pair\[1\]\.}  {channel_place 2}
    {^u_demux\.g_pair\[2\]\.}  {channel_place 4}
    {^u_demux\.g_pair\[3\]\.}  {channel_place 6}
    {^u_demux\.g_half\[0\]\.}  {beside_place south 2 demux_r3_south}
    {^u_demux\.g_half\[1\]\.}  {beside_place north 4 demux_r3_north}
    {^u_link0\.g_pair\[0\]\.}  {out_place u_stream1}
    {^u_link0\.g_pair\[1\]\.}  {out_place u_stream2}
    {^u_link1\.g_pair\[0\]\.}  {out_place u_stream5}
    {^u_link1\.g_pair\[1\]\.}  {out_place u_stream6}
}
foreach {pattern query} $stage_places {
    set place [{*}$query]
    if {![llength $place]} continue
    lassign $place middle description
    set count 0
    set farthest 0.0
    set data {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $name] || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
        incr count
        set box [$inst getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set off [um [expr {abs($centre - $middle)}]]
        set farthest [expr {max($farthest, $off)}]
        if {$off > 10.0} {
            fault [format "%s stands %.1f um along the column from its place at y %.2f, %s" \
                $name $off [um $middle] $description]
        }
        if {[regexp {\.r4_data\[} $name]} {
            lappend data [expr {$centre - $middle}]
        }
    }
    if {!$count} {
        fault "no register matches $pattern"
        continue
    }
    puts [format "stage %s: %d registers, at most %.1f um from its place at y %.2f, %s" $pattern $count \
        $farthest [um $middle] $description]
    if {[string match channel_place* $query]} {
        if {![llength $data]} {
            fault "no R4 data register matches $pattern"
            continue
        }
        set mean [um [expr {[tcl::mathop::+ {*}$data] / [llength $data]}]]
        puts [format "stage %s: %d data registers, mean centre %+.2f um from %s" $pattern [llength $data] $mean $description]
        if {abs($mean) > 4.0} {
            fault [format "the data registers of %s have their mean centre %.1f um from %s" \
                [string map {^ {} \\ {}} [string trimright $pattern .]] [expr {abs($mean)}] $description]
        }
    }
}
