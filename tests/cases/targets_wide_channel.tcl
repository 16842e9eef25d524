# Bad input for the target check: the northmost partition moves 5 um north, which widens the
# channel below it past the limit.
set block [ord::get_db_block]
set inst [$block findInst u_stream7]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 5 * [$block getDbUnitsPerMicron]}]
$inst setPlacementStatus FIRM
