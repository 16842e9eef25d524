# Timing and area of a stage, at both corners

proc worst_slack {side scene} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $scene -format slack_only }
    if {![regexp -line {^\S+\s+(-?[0-9.]+)\s*$} $text -> slack]} {
        error "no $side slack at $scene in:\n$text"
    }
    return $slack
}

proc report_stage {stage} {
    set prefix $::env(REPORTS)/$stage

    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 > ${prefix}_setup.txt
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 > ${prefix}_hold.txt
    report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end > ${prefix}_ends.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt

    set metrics [open ${prefix}_summary.txt w]
    foreach scene {slow fast} {
        puts $metrics [format "%-24s %8.1f" setup_wns_$scene [worst_slack max $scene]]
        puts $metrics [format "%-24s %8.1f" hold_wns_$scene [worst_slack min $scene]]
    }
    close $metrics
    report_tns -digits 1 >> ${prefix}_summary.txt
    report_tns -min -digits 1 >> ${prefix}_summary.txt
    report_design_area >> ${prefix}_summary.txt
    foreach scene {slow fast} {
        report_clock_latency -scenes $scene -digits 1 >> ${prefix}_summary.txt
        report_clock_skew -scenes $scene -digits 1 >> ${prefix}_summary.txt
    }
}

# The clock's arrival at a pin, midway between its early and late edge, at one corner
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] at $scene"
    }
    expr {($early + $late) / 2}
}

# The timer's instances of the blocks and register files
proc macro_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend names [$inst getName]
        }
    }
    get_cells $names
}

# Latency of the registers' clock pins, clock gates and macros left out, and of the macros' clock pins
proc report_register_latency {file} {
    set macro_names [lmap cell [macro_cells] { get_full_name $cell }]
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] in $macro_names} continue
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        lappend registers $pin
    }
    set macro_pins [get_pins -of_objects [macro_cells] -filter "is_clock"]
    set out [open $file w]
    foreach scene {slow fast} {
        set times [lmap pin $registers { clock_arrival $pin $scene }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set spread [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean)} }]]
        puts $out [format "%-6s registers %5d  latency min %6.1f mean %6.1f max %6.1f  skew %5.1f  furthest from mean %5.1f" \
            $scene [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $spread]
        foreach pin $macro_pins {
            set time [clock_arrival $pin $scene]
            puts $out [format "%-6s %-40s %6.1f  ahead of the mean by %5.1f" $scene [get_full_name $pin] $time [expr {$mean - $time}]]
        }
    }
    close $out
}

# The registers that launch into the register files, and the lead of the register files' clock
# pins over the earliest of them at one corner
proc sram_launch_cells {} {
    set files [lmap cell [macro_cells] { get_full_name $cell }]
    set inputs [get_pins -of_objects [macro_cells] -filter "direction == input && !is_clock"]
    lmap cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {[get_full_name $cell] in $files} continue
        set cell
    }
}
proc sram_advance {scene} {
    set file_pins [get_pins -of_objects [macro_cells] -filter "is_clock"]
    set launch_pins [get_pins -of_objects [sram_launch_cells] -filter "is_clock"]
    set launch [tcl::mathfunc::min {*}[lmap pin $launch_pins { clock_arrival $pin $scene }]]
    set capture [tcl::mathfunc::max {*}[lmap pin $file_pins { clock_arrival $pin $scene }]]
    expr {$launch - $capture}
}

# Nets of the built clock tree. Timing repair is kept off them with set_dont_touch, because its
# last setup steps move clock arrivals with buffers of their own.
proc built_clock_nets {} {
    set names [lmap net [[ord::get_db_block] getNets] { expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]} }]
    get_nets $names
}
