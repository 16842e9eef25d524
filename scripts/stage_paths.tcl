# Worst setup slack at SS and hold slack at FF of the top's register-stage paths of the plan's
# revision G, on the final layout with sign-off's extraction (the views' SPEF), at one grade:
# R2 to R3, R3 to each R4 copy, the configuration write from R3 to the assemblers, and the
# partitions' out_ words into the pair registers
source flow/checks.tcl
source flow/reports.tcl
if {[info exists ::env(REPORT_MACRO_LIBS)]} {
    set ::env(MACRO_LIBS) $::env(REPORT_MACRO_LIBS)
    set ::env(MACRO_FAST_LIBS) $::env(REPORT_MACRO_FAST_LIBS)
}
source flow/load_corners.tcl
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

set block [ord::get_db_block]
# Cells whose plain name matches a pattern, as the timer's instances
proc cells_matching {pattern} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                lappend cells [get_cells -of_objects [sta::db_to_sta_pin $iterm]]
                break
            }
        }
    }
    if {![llength $cells]} {
        error "no cell matches $pattern"
    }
    return $cells
}
proc slack {side scene from to} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -from [cells_matching $from] -to [cells_matching $to] \
            -format slack_only
    }
    if {![regexp -line {^\S+\s+(-?[0-9.]+)\s*$} $text -> value]} {
        error "no $side slack from $from to $to at $scene in:\n$text"
    }
    return $value
}

set paths {
    "R2 to R3, south half"                    {^u_demux\.r2_}            {^u_demux\.g_half\[0\]\.}
    "R2 to R3, north half"                    {^u_demux\.r2_}            {^u_demux\.g_half\[1\]\.}
    "R3 to the outer R4, streams 0 and 1"     {^u_demux\.g_half\[0\]\.}  {^u_demux\.g_pair\[0\]\.}
    "R3 to the outer R4, streams 6 and 7"     {^u_demux\.g_half\[1\]\.}  {^u_demux\.g_pair\[3\]\.}
    "R3 to the inner R4, streams 2 and 3"     {^u_demux\.g_half\[0\]\.}  {^u_demux\.g_pair\[1\]\.}
    "R3 to the inner R4, streams 4 and 5"     {^u_demux\.g_half\[1\]\.}  {^u_demux\.g_pair\[2\]\.}
    "configuration write to link 0"           {^u_demux\.g_half\[0\]\.}  {^u_link0\.}
    "configuration write to link 1"           {^u_demux\.g_half\[1\]\.}  {^u_link1\.}
    "u_stream0 and u_stream1 out_ to pair 01" {^u_stream[01]$}           {^u_link0\.g_pair\[0\]\.}
    "u_stream2 and u_stream3 out_ to pair 23" {^u_stream[23]$}           {^u_link0\.g_pair\[1\]\.}
    "u_stream4 and u_stream5 out_ to pair 45" {^u_stream[45]$}           {^u_link1\.g_pair\[0\]\.}
    "u_stream6 and u_stream7 out_ to pair 67" {^u_stream[67]$}           {^u_link1\.g_pair\[1\]\.}
}
set out [open $::env(PATHS_REPORT) w]
puts $out [join {path setup_ss_ps hold_ff_ps} \t]
foreach {name from to} $paths {
    set line [list $name [format %.1f [slack max slow $from $to]] [format %.1f [slack min fast $from $to]]]
    puts $out [join $line \t]
    puts "paths: [join $line {  }]"
}
close $out
