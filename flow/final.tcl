source flow/checks.tcl
source flow/reports.tcl
# A level that was repaired against stand-in views of its blocks reports on their own views
if {[info exists ::env(REPORT_MACRO_LIBS)]} {
    set ::env(MACRO_LIBS) $::env(REPORT_MACRO_LIBS)
    set ::env(MACRO_FAST_LIBS) $::env(REPORT_MACRO_FAST_LIBS)
}
source flow/load_corners.tcl
read_db $::env(RESULTS)/6_1_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

check_placement -verbose
check_supplies
check_macros

# The database and DEF are written ahead of extraction, which drops the router's patches
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
# Tap and fill cells hold no logic, so the netlist leaves them out
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(RESULTS)/6_final.v

# parasitics and final timing
# The constraints are read on extracted wires, so that the port budgets count from the register
# nearest the mean clock arrival on those wires, as in sign-off.
extract_parasitics
write_spef $::env(RESULTS)/6_final.spef
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(RESULTS)/6_final.sdc
report_stage 6_final
report_register_latency $::env(REPORTS)/6_final_latency.txt
if {[info exists ::env(SRAM_CLOCK_ADVANCE)]} {
    foreach scene {slow fast} {
        puts [format "register file clocks lead their launching registers by %.1f ps at %s" [sram_advance $scene] $scene]
    }
}
report_cell_usage > $::env(REPORTS)/6_final_cells.txt
