# Clock tree from the clk port: register files in yellow, tree buffers and clock nets in cyan, the
# logic's clock gates in magenta, and the register files' gates and buffers with their nets in
# green. The entry buffer and the register files' buffers are named.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc is_tree_cell {inst} {
    regexp {^(BUF|CKBUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "tree cell [$inst getName] drives nothing"
}

# Each tree cell and net is listed with whether it serves register file pins alone
set cells {}
set nets {}
proc walk {net} {
    set blocks_only 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            set below [walk [output_net $inst]]
            lappend ::cells [list $inst $below]
            set blocks_only [expr {$blocks_only && $below}]
        } elseif {![[$inst getMaster] isBlock]} {
            set blocks_only 0
        }
    }
    lappend ::nets [list $net $blocks_only]
    return $blocks_only
}
walk $clock_net

proc label_cell {inst color} {
    # short names: the register file a buffer serves, or the name less the router's number
    set text [regsub {[0-9]+$} [$inst getName] ""]
    regexp {u_bank[0-9]} [$inst getName] text
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [$box xMax]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list [expr {$x + 0.5}] $y] -anchor "left center" -color $color -size 12 $text
}

set counts [dict create 0 0 2 0 3 0]
foreach entry $cells {
    lassign $entry inst blocks_only
    if {$blocks_only} {
        set group 0
    } elseif {[is_gate $inst]} {
        set group 3
    } else {
        set group 2
    }
    gui::highlight_inst [$inst getName] $group
    dict incr counts $group
    if {$blocks_only && ![is_gate $inst]} {
        label_cell $inst green
    } elseif {[[$inst getFirstInput] getNet] eq $clock_net} {
        label_cell $inst white
    }
}
foreach entry $nets {
    lassign $entry net blocks_only
    gui::highlight_net [$net getName] [expr {$blocks_only ? 0 : 2}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] 1
    }
}
puts "clock tree: [llength $cells] cells and [llength $nets] nets, [dict get $counts 0] in the register file branch,\
    [dict get $counts 3] logic gates, [dict get $counts 2] other tree cells"

# Other cells and the signal wiring are left out, so that the tree stands alone
gui::set_display_controls "Instances/StdCells/*" visible false
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        gui::set_display_controls "Layers/[$layer getName]" color "#b0b0b000"
    }
}

label_blocks black 13
save_image -area [picture_area 4] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
