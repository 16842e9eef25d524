# Reads a hand-off SDC back on the views alone, at its corner, in a session that sources nothing else

set corner $::env(VIEWS_CORNER)
set sdc $::env(VIEWS_CHECK_SDC)
set faults {}

proc fault {text} {
    lappend ::faults $text
}

# the text
# Each command must be plain SDC: no file sourced, no variable set or read, and no command
# substituted but an object query. Names in braces may hold a '$' of their own.
set file [open $sdc]
set text [read $file]
close $file
set command ""
set first_line 1
set line_number 0
set port_delays 0
set unreferenced 0
foreach line [split $text \n] {
    incr line_number
    if {$command eq ""} {
        set first_line $line_number
    }
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    set words [string trim $command]
    set command ""
    if {$words eq "" || [string index $words 0] eq "#"} continue
    regexp {^(\S+)} $words -> name
    if {![regexp {^(set_\w+|create_\w+|current_design|group_path)$} $name]} {
        fault "$sdc:$first_line: $name is not an SDC command"
        continue
    }
    set bare $words
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    if {[string first "\$" $bare] >= 0} {
        fault "$sdc:$first_line: reads a Tcl variable"
    }
    foreach {-> query} [regexp -all -inline {\[\s*(\S+)} $bare] {
        if {![regexp {^(get_\w+|all_\w+|list)$} $query]} {
            fault "$sdc:$first_line: substitutes $query"
        }
    }
    # Every port budget of the committed constraints counts from the mean clock arrival, so each
    # delay written out must name its reference pin.
    if {$name in {set_input_delay set_output_delay}} {
        incr port_delays
        if {[string first -reference_pin $words] < 0} {
            incr unreferenced
        }
    }
}
if {$command ne ""} {
    fault "$sdc:$first_line: the last command is not complete"
}
if {!$port_delays} {
    fault "$sdc sets no port delay"
}
if {$unreferenced} {
    fault "$unreferenced of $port_delays port delays in $sdc have no reference pin"
}

# design
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN)

# constraints and parasitics
if {[catch {read_sdc $sdc} message]} {
    fault "$sdc does not read: $message"
    foreach text $faults {
        puts "FAIL: $text"
    }
    exit 1
}
read_spef $::env(VIEWS_SPEF)

# check_setup must find what it found with the committed constraints. In scan shift that is not
# nothing: a clock gate whose test enable is held high passes no edge in this timer, so no path
# launched behind it is timed, and the scan inputs that those flops feed count as unconstrained.
with_output_to_variable setup_text { check_setup -verbose }
set file [open $::env(VIEWS_CHECK_SETUP)]
set committed_text [read $file]
close $file
set found [lsort [split [string trim $setup_text] \n]]
set committed [lsort [split [string trim $committed_text] \n]]
if {$found ne $committed} {
    puts $setup_text
    fault "check_setup reports otherwise on $sdc than on the committed constraints"
} elseif {[llength $found]} {
    puts "check_setup, as with the committed constraints: [lindex [split [string trim $setup_text] \n] 0]"
} else {
    puts "check_setup: clean"
}

# timing, against that of the committed constraints when the file was written
set expected {}
set file [open $::env(VIEWS_TIMING)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] row_corner check slack endpoint
    if {$row_corner eq $corner} {
        dict set expected $check $slack
    }
}
close $file

report_checks -path_delay min_max -group_path_count 1 -format end
puts [format "%-8s %-6s %10s %10s  %s" corner check written committed endpoint]
foreach {check delay} {setup max hold min} {
    set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        fault "no constrained $check path at $corner"
        continue
    }
    set slack [format %.2f [expr {[$path_end slack] * 1e12}]]
    set reference [expr {[dict exists $expected $check] ? [dict get $expected $check] : "none"}]
    puts [format "%-8s %-6s %10s %10s  %s" $corner $check $slack $reference [get_full_name [$path_end pin]]]
    if {$reference eq "none" || abs($slack - $reference) > 0.05} {
        fault "$check slack at $corner is $slack ps, where the committed constraints gave $reference ps"
    }
}

# port paths into and out of the macros that have a typical view alone, whose timing is an estimate
set macros {}
foreach name $::env(VIEWS_TYPICAL_ONLY) {
    lappend macros {*}[get_cells -quiet -filter "ref_name == $name" *]
}
if {![llength $macros]} {
    puts "typical-only macros: none at this level"
} else {
    set reached {}
    foreach {way query} [list "from the inputs" [list -from [all_inputs] -to [get_pins -of_objects $macros -filter "direction == input"]] \
                             "to the outputs" [list -from $macros -to [all_outputs]]] {
        if {[llength [find_timing_paths {*}$query -path_delay min_max -group_path_count 1]]} {
            lappend reached $way
        }
    }
    set text [expr {[llength $reached] ? "timed [join $reached { and }]" : "no port path reaches them"}]
    puts "typical-only macros: [llength $macros] ([join $::env(VIEWS_TYPICAL_ONLY) {, }]), $text"
}

if {[llength $faults]} {
    foreach text $faults {
        puts "FAIL: $text"
    }
    exit 1
}
puts "views: $sdc reads back alone at $corner, with check_setup and slack as with the committed constraints"
exit 0
