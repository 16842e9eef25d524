# Bad input for the floorplan check: one register of the south R3 copy goes back to its
# revision F place, the middle of the channel above u_stream1, along the west strip.
set block [ord::get_db_block]
set south [[$block findInst u_stream1] getBBox]
set north [[$block findInst u_stream2] getBBox]
set middle [expr {([$south yMax] + [$north yMin]) / 2}]
foreach inst [$block getInsts] {
    if {[string match {u_demux.g_half\[0\].r3_data\[0\]*} [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$middle - [[$inst getBBox] dy] / 2}]
        puts "moved [$inst getName]"
    }
}
