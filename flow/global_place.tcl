source flow/checks.tcl
source flow/load.tcl
source flow/$::env(DESIGN)/spare_regions.tcl
source flow/spare_cells.tcl
read_db $::env(RESULTS)/2_4_spares.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -skip_io

# spare clusters that follow their unit
# Each goes where the most of its unit's registers stand within SPARE_ANCHOR_REACH, not counting
# port registers held to a region, and clear of the regions. The legalizer then moves the cells
# under it aside.
set regions [spare_regions]
foreach {cluster region place kind registers} $::env(SPARE_CLUSTERS) {
    if {$place ne "registers"} continue
    set centres [prefix_registers $registers 1]
    if {![llength $centres]} {
        error "no register of $registers for spare cluster $cluster"
    }
    lassign [densest_point $centres $::env(SPARE_ANCHOR_REACH)] anchor_x anchor_y
    place_cluster [cluster_cells $cluster $kind] $anchor_x $anchor_y [dict get $regions $region] 1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "spare cluster %s: at (%.2f, %.2f) um among %d registers of %s" $cluster \
        [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}] [llength $centres] $registers]
}

# paths before repair, where the logic is as synthesized
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $::env(REPORTS)/3_1_global_place_ends.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/3_1_global_place_setup.txt
report_wns > $::env(REPORTS)/3_1_global_place_summary.txt
report_tns >> $::env(REPORTS)/3_1_global_place_summary.txt

write_db $::env(RESULTS)/3_1_global_place.odb
