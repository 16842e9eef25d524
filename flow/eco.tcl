source flow/checks.tcl
source flow/reports.tcl
source flow/load_corners.tcl
source flow/regions.tcl
read_db $::env(RESULTS)/5_3_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The database is written ahead of extraction, which drops the router's patches
write_db $::env(RESULTS)/6_1_eco.odb

# The constraints are read on extracted wires, because the port budgets count from the register
# nearest the mean clock arrival as the timer sees it while the SDC is read. Read on bare wires,
# they took a register that clocks 16 ps after the mean at FF once extracted, and the router and
# scan inputs' hold read that much better than in sign-off.
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_stage 6_1_eco_before

# last repairs on extracted wires
# The fill comes out for the repair and goes back in after it. This round times the functional
# mode alone, so the shift paths keep the hold padding of the earlier stages.
remove_fillers
set tree_nets [built_clock_nets]
set_dont_touch $tree_nets
set tree_cells {}
if {$::env(TREE_CELLS_HELD)} {
    set tree_cells [hold_tree_cells]
}

# scan enable tree
# Held at 0 in the functional constraints, the scan enable's nets carry no slew in the timer, so
# no repair sees them. Sign-off measures them in both modes, and at the top one buffer drove 40
# scan enable pins at 331 ps at SS against the 320 ps limit (top-12). They are repaired here with
# the enable free, and the new buffers are placed and routed with the round below.
if {$::env(SCAN_ENABLE_REPAIR)} {
    unset_case_analysis [get_ports scan_en]
    global_route -start_incremental
    repair_design
    detailed_placement
    global_route -end_incremental
    set_case_analysis 0 [get_ports scan_en]
}

unset_dont_use $::env(HOLD_CELLS)
repair_extracted_timing $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
unset_dont_touch $tree_nets
free_tree_cells $tree_cells

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

router_markers $::env(REPORTS)/6_1_eco_drc.rpt
set faults [wiring_faults]
puts "wiring faults: $faults"

# The database is written ahead of extraction, which drops the router's patches
write_db $::env(RESULTS)/6_1_eco.odb

extract_for_timing
report_stage 6_1_eco
report_register_latency $::env(REPORTS)/6_1_eco_latency.txt
