# Steps of the layout flow that take commands or options of the router's own. The stage scripts in
# flow/ call these procs, so a change of router stays in this folder.

# Parasitics for timing reports, extracted from the routed wires
proc extract_for_timing {} {
    extract_parasitics -for_timing
}

# Opens, shorts and unrouted pins of the signal nets
proc wiring_faults {} {
    check_wiring
}

# Markers that the router's check leaves in its report
proc router_markers {report} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "router markers: $count"
    return $count
}

# Setup, hold and electrical repair on extracted wires, routed and extracted again in rounds
proc repair_extracted_timing {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args $::env(HOLD_REPAIR_ARGS) \
        -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
}
