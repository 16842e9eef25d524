# register files in yellow, logic cells in blue, spare cells in red, port nets in cyan, and the
# clock gates that revision C added in magenta with the gated clock nets that they drive
# The secondary store's word gates and the loop gains' gates date from before revision C and
# stay with the logic.
set older_gates {u_sdp_store.g_word* u_regs.u_kp_gate* u_regs.u_ki_gate*}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set older 0
    foreach pattern $older_gates {
        if {[string match $pattern $name]} {
            set older 1
        }
    }
    if {[$master isBlock]} {
        gui::highlight_inst $name 1
    } elseif {[string match spare_* $name]} {
        gui::highlight_inst $name 4
    } elseif {[string match ICG* [$master getName]] && !$older} {
        gui::highlight_inst $name 3
        gui::highlight_net [[[$inst findITerm GCLK] getNet] getName] 3
    } elseif {[$master getType] eq "CORE"} {
        gui::highlight_inst $name 7
    }
}
highlight_ports 2

label_blocks black 13
label_ports {in_* cfg_*} "in_, cfg_" 20
label_ports {out_*} "out_" 20

save_image -area [picture_area 14] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
