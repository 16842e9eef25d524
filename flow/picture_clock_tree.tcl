# Clock tree from the clk port: register files in yellow, tree buffers and clock nets in cyan, the
# logic's clock gates in magenta, and the register files' gates and buffers with their nets in
# green. The register files and the entry buffer are named. The register files' buffers are not,
# because their names repeated the register files' in a row of labels that touched.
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

# Labels
# Every label goes through place_label, which keeps the box of each label placed so far and moves
# a new label south by one line until it keeps a gap of half an em from all of them. The GUI draws
# a label at a fixed point size whatever the zoom, so its box in microns is estimated from the
# picture's scale, at 0.65 em a character and 1.3 em a line at 96 dpi, which is a little wider
# than the font draws.
set picture_area [picture_area 4]
set microns_per_pixel [expr {([lindex $picture_area 2] - [lindex $picture_area 0]) / double($::env(PICTURE_WIDTH))}]
set label_boxes {}
set labels_moved 0

proc place_label {x y anchor color size text} {
    set em [expr {$size * 4.0 / 3.0 * $::microns_per_pixel}]
    set width [expr {0.65 * $em * [string length $text]}]
    set height [expr {1.3 * $em}]
    switch $anchor {
        "left center"  { set left $x }
        "right center" { set left [expr {$x - $width}] }
        "center"       { set left [expr {$x - $width / 2}] }
    }
    set right [expr {$left + $width}]
    set gap [expr {0.5 * $em}]
    set start $y
    while 1 {
        set bottom [expr {$y - $height / 2}]
        set top [expr {$y + $height / 2}]
        set clear 1
        foreach box $::label_boxes {
            lassign $box box_left box_bottom box_right box_top
            if {$left < $box_right + $gap && $box_left - $gap < $right && $bottom < $box_top + $gap && $box_bottom - $gap < $top} {
                set clear 0
                break
            }
        }
        if {$clear} break
        set y [expr {$y - $height}]
    }
    if {$y != $start} {
        incr ::labels_moved
    }
    lappend ::label_boxes [list $left $bottom $right $top]
    add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
}

proc center_x {inst} {
    set box [$inst getBBox]
    ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Register files are named at their centres, with the level above the block (u_bank0 for
# u_ebuf.u_bank0.u_mem). At 16 pt the name stays inside the block's width at 1400 pixels.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set levels [split [$inst getName] .]
        set name [lindex $levels [expr {max([llength $levels] - 2, 0)}]]
        place_label [center_x $inst] $y "center" black 16 $name
    }
}

# The entry buffer is named on its east side, by its name less the router's number
proc label_cell {inst color} {
    set text [regsub {[0-9]+$} [$inst getName] ""]
    set box [$inst getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_label [expr {[ord::dbu_to_microns [$box xMax]] + 0.5}] $y "left center" $color 18 $text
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
    if {[[$inst getFirstInput] getNet] eq $clock_net} {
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

puts "labels: [llength $label_boxes] placed, $labels_moved moved south to clear another"
save_image -area $picture_area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
