# Logic regions of the partition around the register file row, in database units: the west and
# east regions, each split at the core's middle, and the band north of the row. Each box keeps
# clear of the register files' keep-out.
proc spare_regions {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

    set row_west {}
    set row_east {}
    set row_north {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend row_west [expr {[$box xMin] - $halo}]
        lappend row_east [expr {[$box xMax] + $halo}]
        lappend row_north [expr {[$box yMax] + $halo}]
    }
    if {![llength $row_west]} {
        error "no register file is placed"
    }
    set row_west [tcl::mathfunc::min {*}$row_west]
    set row_east [tcl::mathfunc::max {*}$row_east]
    set row_north [tcl::mathfunc::max {*}$row_north]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

    return [dict create \
        west-south [list [$core xMin] [$core yMin] $row_west $middle_y] \
        west-north [list [$core xMin] $middle_y $row_west [$core yMax]] \
        band       [list $row_west $row_north $row_east [$core yMax]] \
        east-south [list $row_east [$core yMin] [$core xMax] $middle_y] \
        east-north [list $row_east $middle_y [$core xMax] [$core yMax]]]
}
