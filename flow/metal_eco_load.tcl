# The level after its metal-only ECO, read from the spliced DEF, checked and timed
source flow/checks.tcl
source flow/reports.tcl
source flow/load_corners.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

check_placement -verbose
check_supplies
router_markers $::env(REPORTS)/6_1_eco_check_drc.rpt
set faults [wiring_faults]
puts "wiring faults: $faults"

write_db $::env(RESULTS)/6_1_eco.odb

extract_for_timing
report_stage 6_1_eco

# Paths through the cells that the ECO put to use: worst slack over both corners at each output,
# and the worst paths, setup at the slow corner and hold at the fast
set used {}
set file [open $::env(ECO_MAP)]
foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne "" && [string match spare_* [lindex $line 0]]} {
        lappend used [lindex $line 0]
    }
}
close $file
set used [lsort -unique $used]

set report $::env(REPORTS)/6_1_eco_paths.txt
set out [open $report w]
puts $out [format "%-28s %10s %10s" cell setup hold]
foreach cell $used {
    set pins [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set setup [get_property [lindex $pins 0] slack_max]
    set hold [get_property [lindex $pins 0] slack_min]
    puts $out [format "%-28s %10.1f %10.1f" $cell $setup $hold]
}
close $out
report_checks -path_delay max -scenes slow -through [get_cells $used] -group_path_count 20 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/6_1_eco_paths_setup.txt
report_checks -path_delay min -scenes fast -through [get_cells $used] -group_path_count 20 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/6_1_eco_paths_hold.txt
