# Register latency of the final layout on sign-off's extraction, the views' SPEF
source flow/checks.tcl
source flow/reports.tcl
if {[info exists ::env(REPORT_MACRO_LIBS)]} {
    set ::env(MACRO_LIBS) $::env(REPORT_MACRO_LIBS)
    set ::env(MACRO_FAST_LIBS) $::env(REPORT_MACRO_FAST_LIBS)
}
source flow/load_corners.tcl
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(LATENCY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_register_latency $::env(LATENCY_REPORT)
