# Logic regions of the top, in database units: the strip of each unit, as the boxes of its placement
# region span it with those of its held register stages, which already keeps clear of the channels,
# the partitions' keep-out and the lanes.
proc spare_regions {} {
    set block [ord::get_db_block]
    set regions [dict create]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set boxes [$region getBoundaries]
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
        dict set regions [$group getName] [list $x0 $y0 $x1 $y1]
    }
    if {![dict size $regions]} {
        error "no unit region in the floorplan"
    }
    return $regions
}

# Middle of the channel above u_streamN, in database units
proc channel_middle {below} {
    set block [ord::get_db_block]
    set south [$block findInst u_stream$below]
    set north [$block findInst u_stream[expr {$below + 1}]]
    if {$south eq "NULL" || $north eq "NULL"} {
        error "no channel above u_stream$below"
    }
    expr {([[$south getBBox] yMax] + [[$north getBBox] yMin]) / 2}
}
