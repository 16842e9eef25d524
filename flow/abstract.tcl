# Each session loads one corner, since with several loaded every view gets the slow clock-to-output
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# A routed level is timed on its extracted wires behind its built tree, a placed one on estimates
if {$::env(ABSTRACT_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(ABSTRACT_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(ABSTRACT_SPEF)
} else {
    read_sdc $::env(ABSTRACT_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) \
    $::env(ABSTRACT_OUT)/$::env(DESIGN)_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/$::env(DESIGN).lef
}
