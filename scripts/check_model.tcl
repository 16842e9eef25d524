# The top on the partition's Liberty model at one corner, port by port against flat timing

foreach name {MODEL_DB MODEL_SPEF MODEL_SDC MODEL_FLAT MODEL_FLAT_REPORT MODEL_LIMITS_DOC} {
    if {![file exists $::env($name)]} {
        puts "FAIL: $name names $::env($name), which does not exist"
        exit 1
    }
}
set corner $::env(MODEL_CORNER)

# limits
# The integration notes give the limits once, so they are read from there.
set file [open $::env(MODEL_LIMITS_DOC)]
set notes [regsub -all {\s+} [read $file] " "]
close $file
if {![regexp {within ([0-9.]+) ps on the optimistic side and ([0-9.]+) ps on the pessimistic side} $notes \
          -> optimistic_limit pessimistic_limit]} {
    puts "FAIL: $::env(MODEL_LIMITS_DOC) states no limit for the model on the optimistic and pessimistic side"
    exit 1
}

# checks that flat timing made at this corner
set flat {}
set checks {}
set file [open $::env(MODEL_FLAT)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] port direction row_check row_corner slack instance
    if {$row_corner ne $corner} {
        puts "FAIL: $::env(MODEL_FLAT) holds the $row_corner corner, not $corner"
        exit 1
    }
    if {$row_check ni {setup hold}} {
        puts "FAIL: $::env(MODEL_FLAT) holds a check named $row_check"
        exit 1
    }
    if {$row_check ni $checks} {
        lappend checks $row_check
    }
    dict set flat $row_check $port [list $slack $instance]
}
close $file
foreach needed [expr {$corner eq "slow" ? {setup hold} : {hold}}] {
    if {$needed ni $checks} {
        puts "FAIL: $::env(MODEL_FLAT) holds no $needed check at $corner"
        exit 1
    }
}

# top's clock reference
# The top's port budgets count from its register nearest the mean clock arrival. Chosen in this
# session, that register can differ from flat timing's, and the scan ports, which pass the
# partitions to the top's own ports, would then differ by the two registers' clock and not by the
# model. The constraints are read with flat timing's register.
set file [open $::env(MODEL_FLAT_REPORT)]
set flat_report [read $file]
close $file
if {![regexp -line {^top registers: .*, reference (\S+) at [-0-9.]+ ps$} $flat_report -> flat_reference]} {
    puts "FAIL: $::env(MODEL_FLAT_REPORT) names no reference register of the top"
    exit 1
}
proc flat_mean_arrival {clock} {
    list -clock $clock -reference_pin [get_pins $::flat_reference]
}
set file [open $::env(MODEL_SDC)]
set sdc_text [read $file]
close $file
if {![regsub -all {\[at_mean_arrival (\S+)\]} $sdc_text {[flat_mean_arrival \1]} sdc_text]} {
    puts "FAIL: $::env(MODEL_SDC) takes no port budget from at_mean_arrival"
    exit 1
}
set file [open $::env(MODEL_TOP_SDC) w]
puts -nonewline $file $sdc_text
close $file

# design, as the top's flow reads it
foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_db $::env(MODEL_DB)
set ::clock_tree_built 1
read_sdc $::env(MODEL_TOP_SDC)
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
    foreach check $checks {
        set delay [expr {$check eq "setup" ? "max" : "min"}]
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
        dict set model $check $port [list $text $worst_instance]
    }
}
close $table

set faults {}
foreach check $checks {
    foreach port [lsort -dictionary -unique [concat [dict keys [dict get $model $check]] [dict keys [dict get $flat $check]]]] {
        if {![dict exists $model $check $port] || ![dict exists $flat $check $port]} {
            lappend faults "$port $check is a partition port in only one of the model and flat timing"
        } elseif {([lindex [dict get $model $check $port] 0] eq "none") != ([lindex [dict get $flat $check $port] 0] eq "none")} {
            lappend faults "$port $check is timed in only one of the model and flat timing"
        }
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

puts "Partition ports at the $corner corner, [join $checks { and }], worst over [join $instances {, }]"
puts "  model $::env(MODEL_DB), $::env(MODEL_SPEF), [lsearch -all -inline $::env(MODEL_LIBS) *dpoa_stream*]"
puts "  flat  $::env(MODEL_FLAT)"
puts "  top port budgets from $flat_reference, as in $::env(MODEL_FLAT_REPORT)"
puts "  limits $optimistic_limit ps optimistic, $pessimistic_limit ps pessimistic ($::env(MODEL_LIMITS_DOC))"
puts ""
puts [format "%-44s %-6s %10s %-10s %10s %-10s %10s" group check flat instance model instance difference]
set table [open $::env(MODEL_TABLE) w]
puts $table "group\tcheck\tcorner\tflat_ps\tflat_instance\tmodel_ps\tmodel_instance\tmodel_minus_flat_ps"
foreach check $checks {
    foreach {group patterns} $port_groups {
        set flat_worst [worst_of [dict get $flat $check] $patterns]
        set model_worst [worst_of [dict get $model $check] $patterns]
        if {$flat_worst eq "" && $model_worst eq ""} {
            lassign {none "" none "" none} flat_slack flat_instance model_slack model_instance difference
        } elseif {$flat_worst eq "" || $model_worst eq ""} {
            lappend faults "$group $check is timed in only one of the model and flat timing"
            continue
        } else {
            lassign $flat_worst flat_slack flat_instance
            lassign $model_worst model_slack model_instance
            set difference [format %+.1f [expr {$model_slack - $flat_slack}]]
            set figures "model $model_slack ps, flat $flat_slack ps"
            if {$flat_slack < 0 && $model_slack >= 0} {
                lappend faults "$group $check at $corner: the model passes what flat timing fails ($figures)"
            }
            if {$difference > $optimistic_limit} {
                lappend faults "$group $check at $corner: the model is [string trimleft $difference +] ps optimistic\
                    ($figures), over the limit of $optimistic_limit ps"
            } elseif {-$difference > $pessimistic_limit} {
                lappend faults "$group $check at $corner: the model is [string trimleft $difference -] ps pessimistic\
                    ($figures), over the limit of $pessimistic_limit ps"
            }
        }
        puts [format "%-44s %-6s %10s %-10s %10s %-10s %10s" $group $check $flat_slack $flat_instance $model_slack \
                  $model_instance $difference]
        puts $table "$group\t$check\t$corner\t$flat_slack\t$flat_instance\t$model_slack\t$model_instance\t$difference"
    }
}
close $table

if {[llength $faults]} {
    foreach text $faults {
        puts "FAIL: $text"
    }
    exit 1
}
puts "model: every partition port group within the limits at the $corner corner"
exit 0
