# Each session loads one corner, since with several loaded every view gets the slow clock-to-output
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(RESULTS)/3_3_place.odb
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) \
    $::env(RESULTS)/$::env(DESIGN)_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$::env(DESIGN).lef
}
