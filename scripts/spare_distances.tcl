# Spare clusters of a final layout against the registers of each unit
read_db $::env(PLACES_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(PLACES_REPORT) w]

proc um {value} {
    format %.1f [expr {$value / $::dbu}]
}

# A unit is represented by its registers and clock gates, since its gates lose the unit name in
# the flat netlist. Distances are Manhattan, from the middle of a cluster's box to each cell centre.
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[regexp {^spare_(.+)_(tie[0-9]+|[a-z0-9]+_[0-9]+)$} $name -> cluster]} {
        lappend spares($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $x $y]
        continue
    }
    if {![regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} continue
    if {![regexp {^(SDF|DFF|DHL|ICG)} $master]} continue
    lappend cells($unit) [list $x $y $name]
}
if {![array exists spares] || ![array exists cells]} {
    error "no spare cells or unit registers in $::env(PLACES_DB)"
}

# units
foreach unit [lsort [array names cells]] {
    set xs {}
    set ys {}
    foreach cell $cells($unit) {
        lappend xs [lindex $cell 0]
        lappend ys [lindex $cell 1]
    }
    set count [llength $xs]
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
    puts $report "unit $unit: $count registers and clock gates, mean centre ([um $mean_x], [um $mean_y]),\
        x [um [tcl::mathfunc::min {*}$xs]] to [um [tcl::mathfunc::max {*}$xs]],\
        y [um [tcl::mathfunc::min {*}$ys]] to [um [tcl::mathfunc::max {*}$ys]]"
}

# partition port registers
if {[$block getName] eq "dpoa_stream"} {
    set die [$block getDieArea]
    foreach {side unit pattern label} {
        east u_egress {^u_egress\.out_} {output registers (u_egress.out_*)}
        west u_ingress {^u_ingress\.in_[a-z]+_q} {input registers (u_ingress.in_*_q)}
        west u_regs {^u_regs\.cfg_[a-z]+_q} {configuration registers (u_regs.cfg_*_q)}
    } {
        set xs {}
        foreach cell $cells($unit) {
            if {[regexp $pattern [lindex $cell 2]]} {
                lappend xs [lindex $cell 0]
            }
        }
        if {$xs eq ""} {
            error "no $label in $::env(PLACES_DB)"
        }
        set low [tcl::mathfunc::min {*}$xs]
        set high [tcl::mathfunc::max {*}$xs]
        if {$side eq "east"} {
            set near [expr {[$die xMax] - $high}]
            set far [expr {[$die xMax] - $low}]
        } else {
            set near [expr {$low - [$die xMin]}]
            set far [expr {$high - [$die xMin]}]
        }
        puts $report "$label: [llength $xs], centres at x [um $low] to [um $high] um,\
            [um $near] to [um $far] um from the $side edge"
    }
}

# nearest, farthest and count within the radius
set radius 10.0

proc reach {cell_list x y} {
    set nearest {}
    set farthest {}
    set within 0
    foreach cell $cell_list {
        lassign $cell cell_x cell_y name
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $name]
        }
        if {$farthest eq "" || $distance > [lindex $farthest 0]} {
            set farthest [list $distance $name]
        }
        if {$distance <= $::radius * $::dbu} {
            incr within
        }
    }
    list $nearest $farthest $within
}

# registers that each top cluster was placed for
set stage_of [dict create \
    demux_r2       {^u_demux\.r[12]_} \
    demux_r3_south {^u_demux\.g_half\[0\]\.r3_} \
    demux_r3_north {^u_demux\.g_half\[1\]\.r3_} \
    demux_r4_01    {^u_demux\.g_pair\[0\]\.r4_} \
    demux_r4_23    {^u_demux\.g_pair\[1\]\.r4_} \
    demux_r4_45    {^u_demux\.g_pair\[2\]\.r4_} \
    demux_r4_67    {^u_demux\.g_pair\[3\]\.r4_} \
    link0_pair01   {^u_link0\.g_pair\[0\]\.pair_} \
    link1_pair67   {^u_link1\.g_pair\[1\]\.pair_}]

# clusters
foreach cluster [lsort [array names spares]] {
    set lefts {}
    set bottoms {}
    set rights {}
    set tops {}
    set sum_x 0.0
    set sum_y 0.0
    foreach spare $spares($cluster) {
        lassign $spare x0 y0 x1 y1 centre_x centre_y
        lappend lefts $x0
        lappend bottoms $y0
        lappend rights $x1
        lappend tops $y1
        set sum_x [expr {$sum_x + $centre_x}]
        set sum_y [expr {$sum_y + $centre_y}]
    }
    set count [llength $spares($cluster)]
    set left [tcl::mathfunc::min {*}$lefts]
    set bottom [tcl::mathfunc::min {*}$bottoms]
    set right [tcl::mathfunc::max {*}$rights]
    set top [tcl::mathfunc::max {*}$tops]
    set x [expr {($left + $right) / 2.0}]
    set y [expr {($bottom + $top) / 2.0}]
    puts $report ""
    puts $report "cluster $cluster: $count cells, box ([um $left], [um $bottom]) to ([um $right], [um $top]),\
        centre ([um $x], [um $y]), mean of cell centres ([um [expr {$sum_x / $count}]], [um [expr {$sum_y / $count}]])"

    set rows {}
    foreach unit [array names cells] {
        lassign [reach $cells($unit) $x $y] nearest farthest within
        lappend rows [list $unit [lindex $nearest 0] [lindex $farthest 0] $within [lindex $nearest 1] [lindex $farthest 1]]
    }
    set rows [lsort -real -index 1 $rows]
    foreach row $rows {
        lassign $row unit nearest farthest within nearest_name farthest_name
        puts $report "  $unit: nearest [um $nearest] ($nearest_name), farthest [um $farthest] ($farthest_name),\
            $within within $radius um"
    }
    set most [lindex [lsort -integer -decreasing -index 3 $rows] 0]
    puts $report "  most cells within $radius um: [lindex $most 0] ([lindex $most 3]); nearest cell: [lindex $rows 0 0]"

    if {![dict exists $stage_of $cluster]} continue
    set pattern [dict get $stage_of $cluster]
    set stage_cells {}
    foreach unit [array names cells] {
        foreach cell $cells($unit) {
            if {[regexp $pattern [lindex $cell 2]]} {
                lappend stage_cells $cell
            }
        }
    }
    lassign [reach $stage_cells $x $y] nearest farthest within
    puts $report "  stage $pattern: [llength $stage_cells] registers, nearest [um [lindex $nearest 0]],\
        farthest [um [lindex $farthest 0]], $within within $radius um"
}
close $report
