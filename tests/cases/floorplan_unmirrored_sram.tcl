# Bad input for the floorplan check: the west register file of the first pair turns its pins
# away from the pair's channel, in the same place.
set block [ord::get_db_block]
set westmost ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {$westmost eq "" || [[$westmost getBBox] xMin] > [[$inst getBBox] xMin]} {
        set westmost $inst
    }
}
set box [$westmost getBBox]
set x [$box xMin]
set y [$box yMin]
$westmost setPlacementStatus PLACED
$westmost setOrient R0
$westmost setLocation $x $y
$westmost setPlacementStatus FIRM
