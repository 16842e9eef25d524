# Bad input for the spare cell check: every spare cell of the first cluster that the level plans
# is removed, with the nets that only they used. The chain through its flops is joined again
# around them.
set block [ord::get_db_block]
set cluster [lindex $::env(SPARE_CLUSTERS) 0]
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_${cluster}_* [$inst getName]]} continue
    set output [$inst findITerm QN]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set chain_in [[$inst findITerm SI] getNet]
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm connect $chain_in
            }
        }
        foreach bterm [[$output getNet] getBTerms] {
            $bterm connect $chain_in
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "removed $removed spare cells of cluster $cluster"
