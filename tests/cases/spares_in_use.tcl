# Bad input for the spare cell check: one spare gate of the first cluster drives the net of a
# spare flop's clock, and another is swapped for its SLVT twin. On a layout after a metal-only
# change, both are spares that the change left unused.
set block [ord::get_db_block]
set db [ord::get_db]
set cluster [lindex $::env(SPARE_CLUSTERS) 0]
set in_use {}
if {[info exists ::env(ECO_MAP)] && $::env(ECO_MAP) ne ""} {
    set file [open $::env(ECO_MAP)]
    foreach line [split [read $file] \n] {
        lappend in_use [lindex [string trim [regsub {#.*$} $line ""]] 0]
    }
    close $file
}
set gates {}
set clock ""
foreach inst [$block getInsts] {
    if {![string match spare_${cluster}_* [$inst getName]] || [$inst getName] in $in_use} continue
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
