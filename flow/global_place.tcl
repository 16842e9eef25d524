source flow/checks.tcl
source flow/load.tcl
read_db $::env(RESULTS)/2_4_spares.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -skip_io

# paths before repair, where the logic is as synthesized
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $::env(REPORTS)/3_1_global_place_ends.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/3_1_global_place_setup.txt
report_wns > $::env(REPORTS)/3_1_global_place_summary.txt
report_tns >> $::env(REPORTS)/3_1_global_place_summary.txt

write_db $::env(RESULTS)/3_1_global_place.odb
