# Logic regions of the top, in database units: the strip of each unit, as its placement region
# gives it, which already keeps clear of the channels, the partitions' keep-out and the lanes.
proc spare_regions {} {
    set block [ord::get_db_block]
    set regions [dict create]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set box [lindex [$region getBoundaries] 0]
        dict set regions [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
