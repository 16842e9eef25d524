# Bad input for the Vt mix check: every cell that has an SLVT twin takes it.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base]} {
        set twin [$db findMaster ${base}SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        }
    }
}
