source flow/checks.tcl
source flow/reports.tcl
source flow/load_corners.tcl
source flow/regions.tcl
source flow/clock_routes.tcl
read_db $::env(RESULTS)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# routing resources
# A level that names CLOCK_ROUTING_LAYERS routes its tree's trunk there, the nets of the tree
# that reach no register's or macro's clock pin, as the clock tree stage estimated them. Left to
# the router, the top's trunk went to M3, with nearly twice M5's resistance, and its registers
# clocked up to 90 ps later than the tree was built for.
if {$::env(CLOCK_ROUTING_LAYERS) ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
# The constraints are read on the global routes, so that the port budgets count from the register
# nearest the mean clock arrival on them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_stage 5_1_global_route_unrepaired
if {$::env(CLOCK_ROUTE_REPORT)} {
    report_register_latency $::env(REPORTS)/5_1_global_route_unrepaired_latency.txt
    clock_route_record global_route
}

# repair on the routes
# Hold is repaired with the scan enable free, and setup with it held, as at the clock tree. Inputs
# named in HOLD_EXTRACTED_INPUTS wait for the round on extracted wires.
global_route -start_incremental
# The tree's nets are kept from repair. Here setup repair once buffered a 22 um leaf wire of the
# top twice, which took u_demux.irq[0] two levels deeper and 40 ps behind the registers' mean,
# beyond sign-off's port skew window.
# A level with TREE_CELLS_HELD also holds the tree's cells in place while it is repaired.
set tree_nets [built_clock_nets]
set_dont_touch $tree_nets
set tree_cells {}
if {$::env(TREE_CELLS_HELD)} {
    set tree_cells [hold_tree_cells]
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_dont_use $::env(HOLD_CELLS)
if {$::env(HOLD_EXTRACTED_INPUTS) ne ""} {
    set_false_path -hold -from [get_ports $::env(HOLD_EXTRACTED_INPUTS)]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
if {$::env(HOLD_EXTRACTED_INPUTS) ne ""} {
    unset_path_exceptions -hold -from [get_ports $::env(HOLD_EXTRACTED_INPUTS)]
}
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch $tree_nets
free_tree_cells $tree_cells
join_unit_regions
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_repaired.rpt
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_stage 5_1_global_route
report_register_latency $::env(REPORTS)/5_1_global_route_latency.txt
# The register clock spread of the clock tree stage and of this one side by side, with the clock
# nets whose delay grew most since the clock tree stage and the tree's cells that moved
if {$::env(CLOCK_ROUTE_REPORT)} {
    clock_route_record repaired
    clock_route_write $::env(REPORTS)/5_1_global_route_clock_nets.tsv
    clock_route_compare $::env(REPORTS)/5_1_global_route_clock.txt [list \
        4_1_cts $::env(REPORTS)/4_1_cts_latency.txt \
        5_1_global_route_unrepaired $::env(REPORTS)/5_1_global_route_unrepaired_latency.txt \
        5_1_global_route $::env(REPORTS)/5_1_global_route_latency.txt] \
        $::env(REPORTS)/4_1_cts_clock_nets.tsv cts 20
}

# Detailed routing starts only from routes without overflow, which global_route has refused
# already, and from timing that is nearly met
set setup_slack [worst_slack max slow]
if {$setup_slack < -$::env(ROUTE_SETUP_LIMIT)} {
    error "setup misses by [expr {-$setup_slack}] ps at the slow corner on global routes"
}

write_db $::env(RESULTS)/5_1_global_route.odb
