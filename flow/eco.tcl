source flow/checks.tcl
source flow/reports.tcl
source flow/load_corners.tcl
read_db $::env(RESULTS)/5_3_fill.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The database is written ahead of extraction, which drops the router's patches
write_db $::env(RESULTS)/6_1_eco.odb

extract_for_timing
report_stage 6_1_eco_before

# last repairs on extracted wires
# The fill comes out for the repair and goes back in after it. This round times the functional
# mode alone, so the shift paths keep the hold padding of the earlier stages.
remove_fillers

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

# Inputs captured at this level's registers
# Sign-off counts these inputs' delays from another register than this timer takes as the mean,
# and on the top of revision C it read their hold some 22 ps worse. Their capture registers get
# HOLD_INPUT_MARGIN more hold uncertainty in this round, and the clock's own afterwards.
set input_clock_pins {}
if {$::env(HOLD_INPUT_MARGIN) > 0} {
    set blocks [lmap cell [macro_cells] { get_full_name $cell }]
    set input_cells {}
    foreach cell [get_fanout -from [get_ports $::env(HOLD_INPUT_PORTS)] -endpoints_only -only_cells] {
        if {[get_full_name $cell] ni $blocks} {
            lappend input_cells $cell
        }
    }
    set input_clock_pins [get_pins -of_objects $input_cells -filter "is_clock && direction == input"]
    set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::env(HOLD_INPUT_MARGIN)}] $input_clock_pins
    puts "[llength $input_clock_pins] registers capture $::env(HOLD_INPUT_PORTS) with $::env(HOLD_INPUT_MARGIN) ps more hold margin"
}

unset_dont_use $::env(HOLD_CELLS)
repair_extracted_timing $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
if {[llength $input_clock_pins]} {
    set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY) $input_clock_pins
}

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
