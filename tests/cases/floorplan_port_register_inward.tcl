# Bad input for the floorplan check: the configuration register of cfg_data[1] moves 20 um east,
# into the logic west of the register files.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match {u_regs.cfg_data_q\[1\]*} [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
        puts "moved [$inst getName]"
    }
}
