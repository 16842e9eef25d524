read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Each block is labelled at its centre with its name or, inside a hierarchy, with the level
# above the block (u_bank0 for u_ebuf.u_bank0.u_mem)
proc label_blocks {color size} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set levels [split [$inst getName] .]
        set name [lindex $levels [expr {max([llength $levels] - 2, 0)}]]
        add_label -position [list $x $y] -color $color -size $size $name
    }
}

# the signal nets of the ports, so that the pins show at the die edge
proc highlight_ports {group} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {![$net isSpecial]} {
            gui::highlight_net [$net getName] $group
        }
    }
}

# A group of ports is named just outside the die edge that holds it, level with its middle
proc label_ports {patterns text size} {
    set die [[ord::get_db_block] getDieArea]
    set low {}
    set high {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set box [$bterm getBBox]
                set x [$box xMin]
                lappend low [$box yMin]
                lappend high [$box yMax]
            }
        }
    }
    set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2}]]
    if {$x < ([$die xMin] + [$die xMax]) / 2} {
        set position [list [expr {[ord::dbu_to_microns [$die xMin]] - 1.0}] $y]
        add_label -position $position -anchor "right center" -color white -size $size $text
    } else {
        set position [list [expr {[ord::dbu_to_microns [$die xMax]] + 1.0}] $y]
        add_label -position $position -anchor "left center" -color white -size $size $text
    }
}

# the die, with room for the port labels on the west and east
proc picture_area {margin} {
    set die [[ord::get_db_block] getDieArea]
    return [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [ord::dbu_to_microns [$die yMin]] \
        [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [ord::dbu_to_microns [$die yMax]]]
}

# The GUI draws only inside its own event loop, which runs offscreen here
gui::show {
    # supplies, fill, taps and pin markers off
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    # Signal routing is drawn as a faint grey haze, so that the colours are left for the cells
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getRoutingLevel] > 0} {
            gui::set_display_controls "Layers/[$layer getName]" color "#b0b0b038"
        } elseif {[$layer getType] eq "CUT"} {
            gui::set_display_controls "Layers/[$layer getName]" visible false
        }
    }

    source $::env(PICTURE_VIEW)
} false
