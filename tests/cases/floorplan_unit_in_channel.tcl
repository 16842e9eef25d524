# Bad input for the floorplan check: one register of the south link assembler moves into the
# channel above u_stream2, where the release 1.0 placement had the slot tables.
set block [ord::get_db_block]
set channel_floor [[[$block findInst u_stream2] getBBox] yMax]
set column_west [[[$block findInst u_stream2] getBBox] xMin]
foreach inst [$block getInsts] {
    if {[string match "u_link0.active_owned*" [$inst getName]]} {
        $inst setLocation [expr {$column_west + 20000}] [expr {$channel_floor + 2160}]
        break
    }
}
