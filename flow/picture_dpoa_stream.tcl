# register files in yellow, logic cells in blue, spare cells in red, port nets in cyan
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        gui::highlight_inst [$inst getName] 1
    } elseif {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 4
    } elseif {[$master getType] eq "CORE"} {
        gui::highlight_inst [$inst getName] 7
    }
}
highlight_ports 2

label_blocks black 13
label_ports {in_* cfg_*} "in_, cfg_" 20
label_ports {out_*} "out_" 20

save_image -area [picture_area 14] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
