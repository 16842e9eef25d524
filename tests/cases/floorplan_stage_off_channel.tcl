# Bad input for the floorplan check: one register of the R4 copy of u_stream0 and u_stream1 moves
# 20 um north along the west strip.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match {u_demux.g_pair\[0\].r4_data\[0\]*} [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + 20 * [$block getDbUnitsPerMicron]}]
        puts "moved [$inst getName]"
    }
}
