# SLVT share of a placed or routed level, read from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# the specification's Vt mix
set share_limit 0.35
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    # Fill and decap cells of the routed level hold no logic
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {!$cells} {
    puts "FAIL: no cells in $::env(CHECK_DEF)"
    exit 1
}
set share [expr {double($slvt) / $cells}]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100 * $share}]]
if {$share > $share_limit} {
    puts [format "FAIL: the SLVT share is over %.0f%%" [expr {100 * $share_limit}]]
    exit 1
}
exit 0
