# Hand-off constraints of one mode at one corner, resolved by the timer on the final netlist

set corner $::env(VIEWS_CORNER)

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN)

# The parasitics go in ahead of the constraints, so that the mean clock arrival is taken on the
# extracted wires, and again after them, because the timer keeps the reduced nets that it built
# for that query and a later set_load would not reach them.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
read_spef $::env(VIEWS_SPEF)

# reference pins
# The budgets count from the register nearest the mean clock arrival at this corner alone, as
# sign-off takes it with one corner a session.
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
    puts "Error: no port budget of $::env(VIEWS_MODE_SDC) was resolved against the clock tree"
    exit 1
}
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin [get_full_name $::clock_arrival::chosen($key)]
    lappend references [list $clock $pin]
    puts "reference $clock $pin at $corner"
}

# worst slack, which the read-back must repeat
set record [open $::env(VIEWS_TIMING) w]
puts $record "corner\tcheck\tslack_ps\tendpoint"
foreach {check delay} {setup max hold min} {
    set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        puts "Error: no constrained $check path at $corner"
        exit 1
    }
    set slack [format %.2f [expr {[$path_end slack] * 1e12}]]
    puts $record "$corner\t$check\t$slack\t[get_full_name [$path_end pin]]"
    puts "$corner $check $slack ps at [get_full_name [$path_end pin]]"
}
close $record

# The read-back must find what check_setup finds here
with_output_to_variable setup_text { check_setup -verbose }
set file [open $::env(VIEWS_CHECK_SETUP) w]
puts -nonewline $file $setup_text
close $file

# the file, with a short head on where it came from
set body $::env(VIEWS_SDC).body
write_sdc -no_timestamp -digits 4 $body
set out [open $::env(VIEWS_SDC) w]
puts $out "# $::env(DESIGN), $::env(VIEWS_MODE) mode at the $corner corner: $::env(VIEWS_MODE_SDC) as the"
puts $out "# timer resolved it on [file tail $::env(VIEWS_NETLIST)] and [file tail $::env(VIEWS_SPEF)] beside this file, by flow/views_sdc.tcl."
puts $out "# Times in ps, loads in fF. The reasons for each exception stand in the committed constraints."
foreach reference $references {
    lassign $reference clock pin
    puts $out "# Port budgets on $clock count from $pin,"
    puts $out "# the register nearest the mean clock arrival at this corner. Each corner has its own file."
}
set file [open $body]
puts -nonewline $out [read $file]
close $file
close $out
file delete $body
puts "wrote $::env(VIEWS_SDC)"
