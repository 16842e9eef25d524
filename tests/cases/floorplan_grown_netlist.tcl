# Bad input for the floorplan check: the netlist grows by one copy of every tenth standard cell,
# about 8% more logic, as a larger SDP_WORDS would give, in the same outline.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr count
    if {$count % 10} continue
    set copy [odb::dbInst_create $block $master "grown_$count"]
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
}
