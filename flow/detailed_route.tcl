source flow/checks.tcl
source flow/reports.tcl
source flow/load_corners.tcl
read_db $::env(RESULTS)/5_1_global_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas
# The kit's technology LEF carries no antenna rules, so the check is expected to find nothing; a
# finding would mean the rules came from somewhere else and must be looked at.
set antennas [check_antennas -report_file $::env(REPORTS)/5_2_route_antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS)/5_2_route_drc.rpt
    set antennas [check_antennas -report_file $::env(REPORTS)/5_2_route_antenna.rpt]
    if {$antennas > 0} {
        error "$antennas antenna violations remain"
    }
}

router_markers $::env(REPORTS)/5_2_route_drc.rpt
set faults [wiring_faults]
puts "wiring faults: $faults"

# The database is written ahead of extraction, which drops the router's patches
write_db $::env(RESULTS)/5_2_route.odb

extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_stage 5_2_route
report_register_latency $::env(REPORTS)/5_2_route_latency.txt
