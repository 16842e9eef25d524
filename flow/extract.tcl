# Parasitics of the hand-off views, extracted from the final DEF as sign-off extracts them
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so each via layer takes the kit's figure from its
# wire RC script, which is in kilohms
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_script [read $file]
close $file
set vias 0
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_script] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr vias
}
if {$vias == 0} {
    puts "Error: $::env(PLATFORM_DIR)/setRC.tcl gives no via resistance"
    exit 1
}
puts "via resistance set on $vias cut layers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
