# The top on the partition's Liberty model at one corner, port by port against flat timing

foreach name {MODEL_DB MODEL_SPEF MODEL_SDC MODEL_FLAT} {
    if {![file exists $::env($name)]} {
        puts "FAIL: $name names $::env($name), which does not exist"
        exit 1
    }
}
set corner $::env(MODEL_CORNER)
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$check eq "setup" ? "max" : "min"}]

# design, as the top's flow reads it
foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_db $::env(MODEL_DB)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_SPEF)

set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dpoa_stream" *] { get_full_name $cell }]]
if {[llength $instances] != 8} {
    puts "FAIL: [llength $instances] partition instances in $::env(MODEL_DB), not eight"
    exit 1
}

# each partition port, worst over the eight places
set model {}
set table [open $::env(MODEL_PORTS) w]
puts $table "port\tdirection\tcheck\tcorner\tslack_ps\tinstance"
foreach port [lsort -dictionary [lmap pin [get_pins [lindex $instances 0]/*] { get_name $pin }]] {
    if {$port eq "clk"} continue
    set direction [expr {[get_property [get_pins [lindex $instances 0]/$port] direction] eq "input" ? "in" : "out"}]
    set worst ""
    set worst_instance ""
    foreach instance $instances {
        set slack [get_property [get_pins $instance/$port] slack_$delay]
        if {$slack eq "" || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_instance $instance
        }
    }
    set text [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    puts $table "$port\t$direction\t$check\t$corner\t$text\t$worst_instance"
    dict set model $port [list $text $worst_instance]
}
close $table

# the same ports in flat timing
set flat {}
set file [open $::env(MODEL_FLAT)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] port direction row_check row_corner slack instance
    if {$row_check ne $check} continue
    if {$row_corner ne $corner} {
        puts "FAIL: $::env(MODEL_FLAT) holds the $row_corner corner, not $corner"
        exit 1
    }
    dict set flat $port [list $slack $instance]
}
close $file

set faults {}
foreach port [lsort -dictionary -unique [concat [dict keys $model] [dict keys $flat]]] {
    if {![dict exists $model $port] || ![dict exists $flat $port]} {
        lappend faults "$port is a partition port in only one of the model and flat timing"
    } elseif {([lindex [dict get $model $port] 0] eq "none") != ([lindex [dict get $flat $port] 0] eq "none")} {
        lappend faults "$port $check is timed in only one of the model and flat timing"
    }
}

# worst over each group of ports that shares a budget
# A positive difference is the model's optimism.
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
proc worst_of {results patterns} {
    set worst ""
    dict for {port result} $results {
        lassign $result slack instance
        if {$slack eq "none"} continue
        foreach pattern $patterns {
            if {[string match $pattern $port] && ($worst eq "" || $slack < [lindex $worst 0])} {
                set worst [list $slack $instance]
            }
        }
    }
    return $worst
}

puts "Partition ports at the $corner corner, $check, worst over [join $instances {, }]"
puts "  model $::env(MODEL_DB), $::env(MODEL_SPEF), [lsearch -all -inline $::env(MODEL_LIBS) *dpoa_stream*]"
puts "  flat  $::env(MODEL_FLAT)"
puts ""
puts [format "%-44s %-6s %10s %-10s %10s %-10s %10s" group check flat instance model instance difference]
set table [open $::env(MODEL_TABLE) w]
puts $table "group\tcheck\tcorner\tflat_ps\tflat_instance\tmodel_ps\tmodel_instance\tmodel_minus_flat_ps"
foreach {group patterns} $port_groups {
    set flat_worst [worst_of $flat $patterns]
    set model_worst [worst_of $model $patterns]
    if {$flat_worst eq "" && $model_worst eq ""} {
        lassign {none "" none "" none} flat_slack flat_instance model_slack model_instance difference
    } elseif {$flat_worst eq "" || $model_worst eq ""} {
        lappend faults "$group $check is timed in only one of the model and flat timing"
        continue
    } else {
        lassign $flat_worst flat_slack flat_instance
        lassign $model_worst model_slack model_instance
        set difference [format %+.1f [expr {$model_slack - $flat_slack}]]
        if {$flat_slack < 0 && $model_slack >= 0} {
            lappend faults "$group $check at $corner: the model passes at $model_slack ps what flat timing fails at $flat_slack ps"
        }
    }
    puts [format "%-44s %-6s %10s %-10s %10s %-10s %10s" $group $check $flat_slack $flat_instance $model_slack \
              $model_instance $difference]
    puts $table "$group\t$check\t$corner\t$flat_slack\t$flat_instance\t$model_slack\t$model_instance\t$difference"
}
close $table

if {[llength $faults]} {
    foreach text $faults {
        puts "FAIL: $text"
    }
    exit 1
}
puts "model: every partition port group compared at the $corner corner"
exit 0
