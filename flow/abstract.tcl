# Each session loads one corner, since with several loaded every view gets the slow clock-to-output.
# A level with blocks loads their models at the same corner.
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

# minimum period
# The model's minimum_period on clk is the clock period less the worst setup slack between two
# registers or macro pins of the level, paths from and to ports left out.
report_clock_min_period
set period [get_property [get_clocks clk] period]
set found 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} continue
    set slack [get_property $path_end slack]
    puts [format "minimum period %.2f ps at %s: %s to %s, setup slack %.2f ps at %.0f ps" \
              [expr {$period - $slack}] $::env(CORNER) [get_full_name $start] [get_full_name $end] $slack $period]
    set found 1
    break
}
if {!$found} {
    puts "Error: no path between two registers or macro pins is timed"
    exit 1
}

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) \
    $::env(ABSTRACT_OUT)/$::env(DESIGN)_$::env(CORNER).lib
if {$::env(ABSTRACT_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
