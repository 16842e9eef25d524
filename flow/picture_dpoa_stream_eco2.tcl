# The north-west of the partition after ECO 2, from the west edge to past the ingress: register
# files in yellow, logic in blue, unused spares in red, the spares in use and every net that the
# ECO routed again in green, port nets in cyan
set used {}
set file [open $::env(ECO_MAP)]
foreach line [split [read $file] \n] {
    set cell [lindex [string trim [regsub {#.*$} $line ""]] 0]
    if {[string match spare_* $cell]} {
        lappend used $cell
    }
}
close $file

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        gui::highlight_inst $name 1
    } elseif {$name in $used} {
        gui::highlight_inst $name 0
    } elseif {[string match spare_* $name]} {
        gui::highlight_inst $name 4
    } elseif {[$master getType] eq "CORE"} {
        gui::highlight_inst $name 7
    }
}
highlight_ports 2

set file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $file]] \n] {
    gui::highlight_net $name 0
}
close $file

# the pins of the changed nets, 4 um beyond them to the east and 8 um to the south, from the
# die's west edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set xs {}
set ys {}
set file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $file]] \n] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
close $file
set area [list [expr {[$die xMin] / double($dbu) - 1.0}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - 8 * $dbu) / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 4.0}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + 4 * $dbu) / double($dbu)}]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
