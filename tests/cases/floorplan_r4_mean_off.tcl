# Bad input for the floorplan check: every data register of the R4 copy of u_stream2 and
# u_stream3 stands 5 um north of the middle of their channel, within the 10 um reach of each
# register but with their mean centre beyond 4 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south [[$block findInst u_stream2] getBBox]
set north [[$block findInst u_stream3] getBBox]
set middle [expr {([$south yMax] + [$north yMin]) / 2}]
foreach inst [$block getInsts] {
    if {[string match {u_demux.g_pair\[1\].r4_data\[*} [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$middle + 5 * $dbu - [[$inst getBBox] dy] / 2}]
    }
}
