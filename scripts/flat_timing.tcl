# Flat timing of the top with the partition netlist in all eight places, at one corner

foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_STREAM_NETLIST FLAT_TOP_SPEF FLAT_STREAM_SPEF FLAT_SDC} {
    foreach path $::env($name) {
        if {![file exists $path]} {
            puts "FAIL: $name names $path, which does not exist"
            exit 1
        }
    }
}
set corner $::env(FLAT_CORNER)
set report [open $::env(FLAT_REPORT) w]

proc out {text} {
    puts $text
    puts $::report $text
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

set faults {}

proc fault {text} {
    lappend ::faults $text
}

proc worst_path {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return ""
    }
    return [lindex $ends 0]
}

proc slack_text {path_end} {
    if {$path_end eq ""} {
        return "none"
    }
    ps [$path_end slack]
}

# design
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_STREAM_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier dpoa_top

set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dpoa_stream" *] { get_full_name $cell }]]
if {[llength $instances] != 8} {
    puts "FAIL: [llength $instances] partition instances in $::env(FLAT_TOP_NETLIST), not eight"
    exit 1
}

# parasitics, the partition's once for each place
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(FLAT_STREAM_SPEF)
}

# top's clock reference
# The top's port budgets count from its register nearest the mean clock arrival. In the top's own
# sign-off the partitions are blocks, so that mean is over the top's registers alone. Here the
# SDC's helper would take in the partitions' registers as well and time the router, PHY, reset,
# alarm and scan ports against another edge, so we read the constraints with the reference chosen
# over the top's registers, as the top's sign-off chooses it. Before a clock tree the clocks stay
# ideal, and the budgets count from the clock edge.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
set top_reference ""
proc top_mean_arrival {clock} {
    if {!$::propagated} {
        return [list -clock $clock]
    }
    set_propagated_clock [get_clocks $clock]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[lindex [split [get_full_name $cell] /] 0] in $::instances} continue
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {abs($early) > 1e6 || abs($late) > 1e6} continue
        lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
        puts "FAIL: no register of the top on $clock"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 0 }]] / [llength $arrivals]}]
    set ranked [lsort -real -index 0 [lmap arrival $arrivals { list [expr {abs([lindex $arrival 0] - $mean)}] {*}$arrival }]]
    lassign [lindex $ranked 0] -> time name
    set ::top_reference [list [llength $arrivals] $mean $name $time]
    return [list -clock $clock -reference_pin [get_pins $name]]
}
set file [open $::env(FLAT_SDC)]
set sdc_text [read $file]
close $file
if {![regsub -all {\[at_mean_arrival (\S+)\]} $sdc_text {[top_mean_arrival \1]} sdc_text]} {
    puts "FAIL: $::env(FLAT_SDC) takes no port budget from at_mean_arrival"
    exit 1
}
set flat_sdc [file rootname $::env(FLAT_REPORT)]_top.sdc
set file [open $flat_sdc w]
puts -nonewline $file $sdc_text
close $file

# constraints
read_sdc $flat_sdc
if {$propagated} {
    set_propagated_clock [all_clocks]
}
# The partition's own functional constraints take no setup check from its scan inputs, since
# scan_en is low in this mode and SI is never selected. The top's constraints do not reach inside
# the partition, so the same exception is set here at each instance's pins.
set_false_path -setup -through [get_pins -of_objects [get_cells $instances] -filter "name =~ scan_in*"]
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
    source $::env(FLAT_EDIT)
}

# Drivers without loads, and tie cells, which hold constants, need no parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL: cannot read the parasitic annotation report:\n$annotation"
    exit 1
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins $name]
    if {[string match TIE* [get_property [get_property $pin instance] ref_name]]} continue
    set loads [get_pins -quiet -filter "direction == input" -of_objects [get_nets -of_objects $pin]]
    if {[llength $loads]} {
        lappend unannotated $name
    }
}

out "Flat timing at the $corner corner, clocks $::env(FLAT_CLOCKS)"
out "  top       $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF)"
out "  partition $::env(FLAT_STREAM_NETLIST), $::env(FLAT_STREAM_SPEF), in [join $instances {, }]"
out "  constraints $::env(FLAT_SDC), top port budgets from the top's registers ($flat_sdc)"
out "  drivers without parasitics: $listed, partly without: $partial, of which [llength $unannotated] drive loads"
if {[llength $unannotated]} {
    fault "[llength $unannotated] drivers of loaded nets have no parasitics, such as [lrange $unannotated 0 4]"
}

# clock reference of the top's port budgets
if {$top_reference ne ""} {
    lassign $top_reference count mean name time
    out ""
    out [format "top registers: %d, mean clock arrival %.1f ps, reference %s at %.1f ps" $count $mean $name $time]
}

# whole design and the top's own paths
# Every path counts, those of the top alone too, at both corners. The top's paths are those that
# end at its registers or output ports.
set checks {setup max hold min}
set setup_checked [expr {$corner eq "slow"}]
set budget_checks [expr {$setup_checked ? $checks : {hold min}}]
set top_cells [get_cells -filter "ref_name != dpoa_stream" *]
proc path_text {path_end} {
    if {$path_end eq ""} {
        return "none"
    }
    return "[slack_text $path_end] ps, from [get_full_name [$path_end startpoint]] to [get_full_name [$path_end pin]]"
}
out ""
foreach {check delay} $checks {
    set path_end [worst_path -path_delay $delay]
    set text "worst $check slack [path_text $path_end]"
    out $text
    if {$path_end ne "" && [$path_end slack] < 0} {
        fault "$text, at $corner"
    }
    set path_end [worst_path -to [concat $top_cells [all_outputs]] -path_delay $delay]
    set text "worst $check slack of a path ending in the top [path_text $path_end]"
    out $text
    if {$path_end ne "" && [$path_end slack] < 0} {
        fault "top $check [slack_text $path_end] ps at $corner, from [get_full_name [$path_end startpoint]] to [get_full_name [$path_end pin]]"
    }
}

# setup endpoints below a slack, when asked for, each with the hold buffers on its worst path
# Hold buffers are the cells that hold repair names hold<N>. A buffer's delay is the latest
# arrival at its output less that at its input, which is its delay on the worst path through it.
# Pin arrivals and the slack limit are in the libraries' unit, which is the picosecond here.
proc latest_arrival {pin} {
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}
if {$setup_checked && [info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne ""} {
    set table [open $::env(FLAT_ENDPOINTS) w]
    puts $table "endpoint\tstartpoint\tslack_ps\thold_buffers\thold_buffer_delay_ps"
    set path_ends [find_timing_paths -path_delay max -slack_max $::env(FLAT_ENDPOINT_SLACK) -group_path_count 1000000 \
                       -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $path_ends {
        set buffers 0
        set buffer_delay 0.0
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output" ||
                [catch {get_full_name [get_cells -of_objects $pin]} cell_name] ||
                ![regexp {(^|/)hold[0-9]+$} $cell_name]} continue
            set input [get_pins -of_objects [get_cells $cell_name] -filter "direction == input"]
            incr buffers
            set buffer_delay [expr {$buffer_delay + [latest_arrival $pin] - [latest_arrival $input]}]
        }
        puts $table [join [list [get_full_name [$path_end pin]] [get_full_name [$path_end startpoint]] \
                               [ps [$path_end slack]] $buffers [format %.1f $buffer_delay]] \t]
    }
    close $table
    out "[llength $path_ends] setup endpoints below $::env(FLAT_ENDPOINT_SLACK) ps written to $::env(FLAT_ENDPOINTS)"
}

# each instance
# Paths that end inside an instance include those that enter it from the top, and the paths out
# of it are those through its outputs.
out ""
out [format "%-10s %-6s %12s %12s" instance check "into or in" "out of"]
foreach instance $instances {
    set inside [get_cells $instance/*]
    set outputs [get_pins -filter "direction == output" $instance/*]
    foreach {check delay} $checks {
        set into [worst_path -to $inside -path_delay $delay]
        set out_of [worst_path -through $outputs -path_delay $delay]
        out [format "%-10s %-6s %12s %12s" $instance $check [slack_text $into] [slack_text $out_of]]
        foreach path_end [list $into $out_of] {
            if {$path_end ne "" && [$path_end slack] < 0} {
                fault "$instance $check [slack_text $path_end] ps at $corner, ending at [get_full_name [$path_end pin]]"
            }
        }
    }
}

# mean clock arrival at the registers of each instance
# Each partition port's budget counts from its own instance's registers, as the partition's
# sign-off counts it: from this mean, midway between the early and late arrival at each register's
# clock pin, with clock gates and register files left out.
set arrival_sum {}
set arrival_count {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^([^/]+)/} [get_full_name $cell] -> owner] || $owner ni $instances} continue
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match ICG* $master] || [string match fakeregfile* $master]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e6 || abs($late) > 1e6} continue
    dict set arrival_sum $owner [expr {[dict exists $arrival_sum $owner] ? [dict get $arrival_sum $owner] : 0.0}]
    dict set arrival_sum $owner [expr {[dict get $arrival_sum $owner] + ($early + $late) / 2}]
    dict incr arrival_count $owner
}
out ""
out [format "%-10s %10s %10s" instance registers "mean clock"]
foreach instance $instances {
    if {![dict exists $arrival_count $instance]} {
        puts "FAIL: no clocked register found in $instance"
        exit 1
    }
    set mean_arrival($instance) [expr {[dict get $arrival_sum $instance] / [dict get $arrival_count $instance]}]
    out [format "%-10s %10d %10.1f" $instance [dict get $arrival_count $instance] $mean_arrival($instance)]
}

# The uncertainty is not a property that the timer reports, so it is read back from the
# constraints as written out.
set period [get_property [get_clocks clk] period]
set sdc_copy [file rootname $::env(FLAT_REPORT)].sdc
write_sdc $sdc_copy
set file [open $sdc_copy]
set written [read $file]
close $file
foreach side {setup hold} {
    if {![regexp "set_clock_uncertainty\\s+-$side\\s+(\\S+)" $written -> uncertainty($side)]} {
        puts "FAIL: no $side uncertainty on clk in $sdc_copy"
        exit 1
    }
}

# The outside delay that the top gives a port in one instance, counted as the partition's budget
# counts it. An input's is its arrival at the pin after the mean clock arrival at the instance's
# registers. An output's is what the top's capturing registers leave of the cycle after the pin's
# required time, less the uncertainty, against the same mean.
proc outside_delay {pin direction check} {
    global mean_arrival period uncertainty
    set instance [lindex [split [get_full_name $pin] /] 0]
    set mean $mean_arrival($instance)
    if {$direction eq "in"} {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set times [lmap edge {rise fall} { get_property $pin arrival_${side}_$edge }]
    } else {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set times [lmap edge {rise fall} { get_property $pin required_${side}_$edge }]
    }
    set times [lmap time $times { if {abs($time) > 1e6} continue; set time }]
    if {![llength $times]} {
        return ""
    }
    if {$direction eq "in"} {
        if {$check eq "setup"} {
            return [expr {[tcl::mathfunc::max {*}$times] - $mean}]
        }
        return [expr {[tcl::mathfunc::min {*}$times] - $mean}]
    }
    if {$check eq "setup"} {
        return [expr {$period + $mean - $uncertainty(setup) - [tcl::mathfunc::min {*}$times]}]
    }
    return [expr {$mean + $uncertainty(hold) - [tcl::mathfunc::max {*}$times]}]
}

# every partition port, worst over the instances
# The worst outside delay is the latest for setup and the earliest for hold.
out ""
out [format "%-16s %-4s %-8s %10s %-10s %10s %-10s" port dir check slack instance outside instance]
set port_table [open $::env(FLAT_PORTS) w]
puts $port_table "port\tdirection\tcheck\tcorner\tslack_ps\tinstance\toutside_ps\toutside_instance"
set port_results {}
foreach port [lsort -dictionary [lmap pin [get_pins [lindex $instances 0]/*] { get_name $pin }]] {
    if {$port eq "clk"} continue
    set pin [get_pins [lindex $instances 0]/$port]
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    foreach {check delay} $budget_checks {
        set worst ""
        set worst_instance ""
        set seen ""
        set seen_instance ""
        foreach instance $instances {
            set pin [get_pins $instance/$port]
            set slack [get_property $pin slack_$delay]
            if {$slack eq "" || abs($slack) > 1e6} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_instance $instance
            }
            set outside [outside_delay $pin $direction $check]
            if {$outside eq ""} continue
            if {$seen eq "" || ($check eq "setup" ? $outside > $seen : $outside < $seen)} {
                set seen $outside
                set seen_instance $instance
            }
        }
        set slack_text [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
        set seen_text [expr {$seen eq "" ? "none" : [format %.1f $seen]}]
        out [format "%-16s %-4s %-8s %10s %-10s %10s %-10s" $port $direction $check $slack_text $worst_instance \
                 $seen_text $seen_instance]
        puts $port_table "$port\t$direction\t$check\t$corner\t$slack_text\t$worst_instance\t$seen_text\t$seen_instance"
        dict set port_results $port $check [list $worst $worst_instance $seen $seen_instance]
    }
}
close $port_table

# the same, worst over each group of ports that shares a budget
set port_groups {
    "in_valid in_sop in_eop in_data" {in_valid in_sop in_eop in_data*}
    cfg_* {cfg_*}
    rst_n {rst_n}
    out_req {out_req}
    "out_valid out_sec out_ctrl out_last out_data" {out_valid out_sec out_ctrl out_last out_data*}
    alarm {alarm}
    "scan_en scan_in" {scan_en scan_in*}
    scan_out {scan_out*}
}
out ""
out [format "%-44s %-6s %10s %-10s %10s %-10s" group check slack instance outside instance]
foreach {group patterns} $port_groups {
    foreach {check delay} $budget_checks {
        set worst ""
        set seen ""
        dict for {port results} $port_results {
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    set matched 1
                }
            }
            if {!$matched} continue
            lassign [dict get $results $check] slack slack_instance outside outside_instance
            if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
                set worst [list $slack $slack_instance]
            }
            if {$outside ne "" && ($seen eq "" || ($check eq "setup" ? $outside > [lindex $seen 0] : $outside < [lindex $seen 0]))} {
                set seen [list $outside $outside_instance]
            }
        }
        lassign [expr {$worst eq "" ? {none ""} : [list [format %.1f [lindex $worst 0]] [lindex $worst 1]]}] slack_text slack_instance
        lassign [expr {$seen eq "" ? {none ""} : [list [format %.1f [lindex $seen 0]] [lindex $seen 1]]}] seen_text seen_instance
        out [format "%-44s %-6s %10s %-10s %10s %-10s" $group $check $slack_text $slack_instance $seen_text $seen_instance]
    }
}

# port budgets
# Every port's outside delay must lie within the budget that the partition was built to: the
# latest seen no later than its latest delay, and the earliest seen no earlier than its earliest.
# The budgets are read from the partition's constraints, and judged on the routed levels, whose
# clocks are propagated.
set budgets {}
set file [open $::env(FLAT_BUDGETS)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] pattern direction latest earliest
    lappend budgets [list $pattern $direction $latest $earliest]
}
close $file
if {![llength $budgets]} {
    puts "FAIL: no port budgets in $::env(FLAT_BUDGETS)"
    exit 1
}
foreach port [dict keys $port_results] {
    set found 0
    foreach budget $budgets {
        if {[string match [lindex $budget 0] $port]} {
            set found 1
            break
        }
    }
    if {!$found} {
        fault "port $port has no budget in $::env(FLAT_BUDGETS)"
    }
}
out ""
out "port budgets at $corner, the worst port of each budget over the eight instances (ps)"
out [format "%-12s %-4s %-6s %8s %8s %-14s %-10s %8s" budget dir check budget seen port instance margin]
foreach budget $budgets {
    lassign $budget pattern direction latest earliest
    foreach {check delay} $budget_checks {
        set worst ""
        dict for {port results} $port_results {
            if {![string match $pattern $port]} continue
            lassign [dict get $results $check] slack slack_instance seen seen_instance
            if {$seen eq ""} continue
            set margin [expr {$check eq "setup" ? $latest - $seen : $seen - $earliest}]
            if {$worst eq "" || $margin < [lindex $worst 0]} {
                set worst [list $margin $port [format %.1f $seen] $seen_instance]
            }
        }
        set limit [expr {$check eq "setup" ? $latest : $earliest}]
        if {$worst eq ""} {
            out [format "%-12s %-4s %-6s %8s %8s %-14s %-10s %8s" $pattern $direction $check $limit none "" "" ""]
            continue
        }
        lassign $worst margin port seen instance
        out [format "%-12s %-4s %-6s %8s %8s %-14s %-10s %8.1f" $pattern $direction $check $limit $seen $port $instance $margin]
        if {$propagated && $margin < 0} {
            set side [expr {$check eq "setup" ? "latest" : "earliest"}]
            fault "$instance $port outside delay $seen ps at $corner, past its $side budget of $limit ps"
        }
    }
}

# clock arrival across each boundary
# The registers on both sides of a boundary should see the same clock. Each register's arrival is
# taken midway between its early and late arrival, so that the OCV derate, which moves launch and
# capture apart on every path, does not count as skew. Over the worst paths from top registers
# into the instance and from the instance to top registers, the largest skew (capture less launch)
# must stay within the port skew window, 5% of the period.
proc mean_clock {pin} {
    sta::time_ui_sta [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
proc clock_pin {instance} {
    get_pins -of_objects $instance -filter "is_register_clock == 1"
}
set skew_window [sta::time_ui_sta [expr {0.05 * [get_property [get_clocks clk] period]}]]
out ""
if {!$propagated} {
    out "clocks are ideal, so there is no insertion or skew to report across the boundaries"
} else {
    out "clock arrival across each boundary, mean of early and late, window [ps $skew_window] ps"
    out [format "%-10s %-6s %6s %10s %10s %10s" instance path paths launch capture skew]
    set top_registers {}
    set inside_registers {}
    foreach cell [all_registers -cells] {
        if {[regexp {^([^/]+)/} [get_full_name $cell] -> owner]} {
            dict lappend inside_registers $owner $cell
        } else {
            lappend top_registers $cell
        }
    }
}
foreach instance [expr {$propagated ? $instances : {}}] {
    set inputs [get_pins -filter "direction == input" $instance/*]
    set outputs [get_pins -filter "direction == output" $instance/*]
    set inside [dict get $inside_registers $instance]
    set delay [expr {$setup_checked ? "max" : "min"}]
    foreach way {in out} \
            from [list $top_registers $inside] \
            through [list $inputs $outputs] \
            to [list $inside $top_registers] {
        set path_ends [find_timing_paths -from $from -through $through -to $to -path_delay $delay \
                           -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $path_ends]} {
            out [format "%-10s %-6s %6s" $instance $way none]
            fault "$instance: no register path $way of the instance at $corner"
            continue
        }
        set worst ""
        foreach path_end $path_ends {
            set launch [mean_clock [clock_pin [[$path_end startpoint] instance]]]
            set capture [mean_clock [clock_pin [[$path_end pin] instance]]]
            set skew [expr {$capture - $launch}]
            if {$worst eq "" || abs($skew) > abs([lindex $worst 2])} {
                set worst [list $launch $capture $skew]
            }
        }
        lassign $worst launch capture skew
        out [format "%-10s %-6s %6d %10s %10s %10s" $instance $way [llength $path_ends] [ps $launch] [ps $capture] \
                 [ps $skew]]
        if {abs($skew) > $skew_window} {
            fault "$instance clock skew $way of the instance [ps $skew] ps at $corner, over the window of [ps $skew_window] ps"
        }
    }
}

close $report
if {[llength $faults]} {
    foreach text $faults {
        puts "FAIL: $text"
    }
    exit 1
}
puts "flat timing met at the $corner corner in all eight instances"
exit 0
