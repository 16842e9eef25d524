# Bad input for the spare cell check: one spare gate of the first cluster drives the net of a
# spare flop's clock, and another is swapped for its SLVT twin.
set block [ord::get_db_block]
set db [ord::get_db]
set cluster [lindex $::env(SPARE_CLUSTERS) 0]
set gates {}
set clock ""
foreach inst [$block getInsts] {
    if {![string match spare_${cluster}_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set clock [[$inst findITerm CLK] getNet]
    } elseif {[string match NAND2* $master]} {
        lappend gates $inst
    }
}
set driver [lindex $gates 0]
$driver setDoNotTouch 0
[$driver findITerm Y] connect $clock
set swapped [lindex $gates 1]
$swapped setDoNotTouch 0
$swapped swapMaster [$db findMaster NAND2x1_ASAP7_75t_SL]
puts "[$driver getName] drives [$clock getName]; [$swapped getName] is SLVT"
