source flow/checks.tcl
source flow/load.tcl
source flow/regions.tcl
read_db $::env(RESULTS)/3_2_scan_stitch.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
check_constrained

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
join_unit_regions

# setup repair under ideal clocks
# The paths ahead of it show the logic as synthesized, with its wires buffered.
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/3_3_place_unrepaired.txt
repair_timing -setup
join_unit_regions

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $::env(REPORTS)/3_3_place_ends.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/3_3_place_setup.txt
report_wns > $::env(REPORTS)/3_3_place_summary.txt
report_tns >> $::env(REPORTS)/3_3_place_summary.txt
report_design_area >> $::env(REPORTS)/3_3_place_summary.txt
report_cell_usage > $::env(REPORTS)/3_3_place_cells.txt

write_db $::env(RESULTS)/3_3_place.odb
write_def $::env(RESULTS)/3_3_place.def
# Tap cells hold no logic, so the netlist for the equivalence check leaves them out
write_verilog -remove_cells $::env(TAP_CELL) $::env(RESULTS)/3_3_place.v
