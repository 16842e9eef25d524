# Global routes on the layers and capacities of the flow's global route stage. Overflow is drawn
# here rather than refused, and with no timing loaded the clock nets route as ordinary nets.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $::env(PICTURE_REPORT) -allow_congestion -verbose

# The router's map counts blocked tracks as used, so blocks and straps would read as full. We keep
# the routed usage, route again without the signal nets to find the blocked tracks, and leave in
# the map the routes against the free tracks alone, as the flow's router reports its congestion.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set tech [$block getTech]
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
for {set level $bottom} {$level <= $top} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}

foreach layer $layers {
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set routed($layer,$x,$y) [$grid getUsage $layer $x $y]
        }
    }
}

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        odb::dbNet_destroy $net
    }
}
global_route -allow_congestion

foreach layer $layers {
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set blocked [$grid getUsage $layer $x $y]
            set free [expr {max([$grid getCapacity $layer $x $y] - $blocked, 0)}]
            $grid setCapacity $layer $x $y $free
            $grid setUsage $layer $x $y [expr {max($routed($layer,$x,$y) - $blocked, 0)}]
        }
    }
}

# heat map over the blocks, without the cells
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
label_blocks white 14

save_image -area [picture_area 0] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
gui::dump_heatmap Routing $::env(PICTURE_HEATMAP)
