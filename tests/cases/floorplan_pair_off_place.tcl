# Bad input for the floorplan check: one register of link 0's pair register of streams 2 and 3
# goes back to its revision F place, the middle of the channel above u_stream2, along the east
# strip.
set block [ord::get_db_block]
set south [[$block findInst u_stream2] getBBox]
set north [[$block findInst u_stream3] getBBox]
set middle [expr {([$south yMax] + [$north yMin]) / 2}]
set moved 0
foreach inst [$block getInsts] {
    if {$moved} break
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {u_link0.g_pair\[1\].pair_data\[*} $name] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$middle - [[$inst getBBox] dy] / 2}]
        puts "moved [$inst getName]"
        incr moved
    }
}
