# partitions in blue, demux cells in green, link assembler cells in magenta, spare cells in red,
# port nets in cyan
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] 7
    }
}
select -type Inst -name "u_demux.*" -highlight 0
select -type Inst -name "u_link*" -highlight 3
select -type Inst -name "spare_*" -highlight 4
highlight_ports 2

# The partitions' abstracts cover M1 to M6 with blockages and supply pins, which are left out
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

label_blocks white 20
label_ports {rtr_*} "rtr_" 18
label_ports {phy0_*} "phy0_" 18
label_ports {phy1_*} "phy1_" 18

save_image -area [picture_area 25] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
