# The west part of the partition that holds the ECO: its cells and their nets in green over the
# frozen cells in blue
set eco_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        gui::highlight_inst $name 1
    } elseif {[string match eco1_* $name] || [string match u_regs.alarm_mask* $name]} {
        lappend eco_cells $inst
    } elseif {[$master getType] eq "CORE"} {
        gui::highlight_inst $name 7
    }
}
foreach inst $eco_cells {
    gui::highlight_inst [$inst getName] 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match clknet* [$net getName]]} {
            gui::highlight_net [$net getName] 0
        }
    }
}
highlight_ports 2

# the ECO cells' extent and 3 um round it, from the die's west edge
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set xs {}
set ys {}
foreach inst $eco_cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set area [list [expr {[$die xMin] / double($dbu) - 2.0}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - 3 * $dbu) / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 3.0}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + 3 * $dbu) / double($dbu)}]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
