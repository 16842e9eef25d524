# Cells that the flow adds (buffers of the ports, repair, hold and the clock tree) belong to no
# unit. One that the flow put inside a unit's region joins it, so that the legalizer leaves it
# where it stands. Of the others outside the clock tree, a cell that alone, or in a chain of such
# cells, connects the cells of one unit and nothing else joins that unit. The rest serve nets that
# leave a unit and stand outside the regions.
proc join_unit_regions {} {
    set block [ord::get_db_block]
    if {![llength [$block getGroups]]} {
        return
    }
    set joined 0

    # free cells, and those of them that stand in a region
    set free {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE"} continue
        if {![$inst isPlaced]} {
            dict set free [$inst getName] $inst
            continue
        }
        lassign [$inst getLocation] x y
        set inside ""
        foreach group [$block getGroups] {
            foreach box [[$group getRegion] getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set inside $group
                }
            }
        }
        if {$inside ne ""} {
            $inside addInst $inst
            incr joined
        } else {
            dict set free [$inst getName] $inst
        }
    }

    # Cells of the clock tree join no chain and stay where the tree builder put them
    set clock_nets {}
    set port [$block findBTerm clk]
    if {$port ne "NULL"} {
        clock_tree_nets [$port getNet] clock_nets
    }
    foreach name [dict keys $free] {
        foreach iterm [[dict get $free $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
                dict unset free $name
                break
            }
        }
    }

    set parent {}
    # Each name on the way is pointed at the root, which keeps the chains short in a flat netlist,
    # where nearly every free cell joins one chain
    proc root {name} {
        upvar parent parent
        set path {}
        while {[dict get $parent $name] ne $name} {
            lappend path $name
            set name [dict get $parent $name]
        }
        foreach step $path {
            dict set parent $step $name
        }
        return $name
    }
    dict for {name inst} $free {
        dict set parent $name $name
    }
    set touches {}
    dict for {name inst} $free {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getBTerms]]} {
                dict lappend touches $name port
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set neighbour_name [$neighbour getName]
                if {$neighbour_name eq $name} continue
                if {[dict exists $free $neighbour_name]} {
                    dict set parent [root $name] [root $neighbour_name]
                } elseif {[$neighbour getGroup] ne "NULL"} {
                    dict lappend touches $name [[$neighbour getGroup] getName]
                } else {
                    dict lappend touches $name other
                }
            }
        }
    }

    # chains that reach one unit alone join it
    set reach {}
    dict for {name inst} $free {
        set chain [root $name]
        if {[dict exists $touches $name]} {
            dict lappend reach $chain {*}[dict get $touches $name]
        }
    }
    dict for {name inst} $free {
        set chain [root $name]
        if {![dict exists $reach $chain]} continue
        set units [lsort -unique [dict get $reach $chain]]
        if {[llength $units] != 1 || $units in {port other}} continue
        [$block findGroup $units] addInst $inst
        incr joined
    }
    puts "joined $joined added cells to their unit's region"
}

# Collects the nets of the clock tree from net down through buffers and inverters
proc clock_tree_nets {net nets_var} {
    upvar $nets_var nets
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                clock_tree_nets [$out getNet] nets
            }
        }
    }
}

# Takes the units' regions off and returns what restore_unit_regions needs to put them back
proc lift_unit_regions {} {
    set block [ord::get_db_block]
    set saved {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        set members [$group getInsts]
        lappend saved [list [$group getName] [$region getRegionType] $boxes [lmap inst $members { $inst getName }]]
        foreach inst $members {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    return $saved
}

proc restore_unit_regions {saved} {
    set block [ord::get_db_block]
    foreach item $saved {
        lassign $item name type boxes members
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region $name]
        foreach member $members {
            $group addInst [$block findInst $member]
        }
    }
}

# Cells that drive the built clock tree's nets: its buffers, inverters and clock gates. Repair
# on a crowded die places cells again from where they stand, and on the top that once took 24
# of them up to 145 um across the column while their nets were kept from repair, which put
# the top's registers 269 ps apart at global route. hold_tree_cells fixes those that stand
# placed and returns them, and free_tree_cells gives them back to the legalizer.
proc hold_tree_cells {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        }
    }
    puts "held [llength $held] cells of the clock tree in place"
    return $held
}
proc free_tree_cells {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
