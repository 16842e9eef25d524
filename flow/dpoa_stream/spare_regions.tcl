# Logic region of the partition, in database units: the core. Its clusters follow their units'
# registers, and their placement keeps clear of the register files' keep-out.
proc spare_regions {} {
    set core [[ord::get_db_block] getCoreArea]
    return [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
}
