source flow/checks.tcl
source flow/reports.tcl
source flow/load_corners.tcl
read_db $::env(RESULTS)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# fill every row, decap first
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

router_markers $::env(REPORTS)/5_3_fill_drc.rpt

# The database is written ahead of extraction, which drops the router's patches
write_db $::env(RESULTS)/5_3_fill.odb

extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_stage 5_3_fill
