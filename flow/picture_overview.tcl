# The whole level at README size, north up: partitions in blue, the demux's cells in green and the
# link assemblers' in magenta, over the routing's grey haze
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] 7
    }
}

# A held register stage takes the colour of its unit
foreach group [$block getGroups] {
    set color [expr {[regexp {^(u_demux|demux_)} [$group getName]] ? 0 : 3}]
    foreach inst [$group getInsts] {
        gui::highlight_inst [$inst getName] $color
    }
}

# The partitions' abstracts cover M1 to M6 with blockages and supply pins, which are left out
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# The routing is drawn a little brighter than in the level's own picture, so that the channels'
# wiring still shows at this scale
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        gui::set_display_controls "Layers/[$layer getName]" color "#c8c8c870"
    }
}

# Scale
# The long side gets OVERVIEW_PIXELS. Labels are drawn at a fixed point size, so the picture is
# widened on the west and east by the longest unit name, taken at 0.75 em a character at 96 dpi,
# which is wider than any of these names draws.
set label_size 12
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set microns_per_pixel [expr {max($die_width, $die_height) / double($::env(OVERVIEW_PIXELS))}]
set longest 0
foreach region [$block getRegions] {
    set longest [expr {max($longest, [string length [$region getName]])}]
}
set margin [expr {0.75 * $label_size * 4.0 / 3.0 * $longest * $microns_per_pixel + 2.0}]
set area [picture_area $margin]
set width [expr {round(([lindex $area 2] - [lindex $area 0]) / $microns_per_pixel)}]

# Labels
# Partitions are named at their centres. Each unit and held stage is named just outside the die
# edge on the side of its region, level with the middle of all its boxes, so that the west strip's
# unit, the east strip's two halves and each stage get a place of their own.
label_blocks white $label_size
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set low [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set box [lindex $boxes 0]
    set y [ord::dbu_to_microns [expr {($low + $high) / 2}]]
    if {([$box xMin] + [$box xMax]) / 2 < $die_middle} {
        set position [list [expr {[ord::dbu_to_microns [$die xMin]] - 1.0}] $y]
        add_label -position $position -anchor "right center" -color white -size $label_size [$region getName]
    } else {
        set position [list [expr {[ord::dbu_to_microns [$die xMax]] + 1.0}] $y]
        add_label -position $position -anchor "left center" -color white -size $label_size [$region getName]
    }
}

save_image -area $area -width $width $::env(PICTURE)
puts [format "overview: north is up, die %.1f x %.1f um, %d pixels wide at %.3f um a pixel" \
    $die_width $die_height $width $microns_per_pixel]
