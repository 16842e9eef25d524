# Leakage of a placed or routed level at the typical corner, and its SLVT share, read from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LEAKAGE_LIBS) {
    read_liberty $lib
}
read_def $::env(LEAKAGE_DEF)

# Leakage at TT from the timer's power report, whose activity does not enter it. Blocks are the
# report's macro group and are given apart.
proc leakage_of {args} {
    with_output_to_variable text { report_power {*}$args -digits 9 }
    foreach line [split $text \n] {
        if {[regexp {^\s*(Total|Macro)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set found $group [expr {$leakage * 1e3}]
        }
    }
    if {![info exists found] || ![dict exists $found Total]} {
        puts "FAIL: cannot read the power report:\n$text"
        exit 1
    }
    return $found
}
set whole [leakage_of]
set macros [expr {[dict exists $whole Macro] ? [dict get $whole Macro] : 0.0}]
set cell_leakage [expr {[dict get $whole Total] - $macros}]

# cells counted as the Vt mix check counts them: all but blocks and fill
set cells 0
set slvt_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        lappend slvt_cells [$inst getName]
    }
}
if {!$cells} {
    puts "FAIL: no cells in $::env(LEAKAGE_DEF)"
    exit 1
}
set slvt_leakage 0.0
with_output_to_variable text { report_power -instances [get_cells $slvt_cells] -digits 9 }
set rows 0
foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage instance_total name]
        && [string is double -strict $leakage]} {
        set slvt_leakage [expr {$slvt_leakage + $leakage * 1e3}]
        incr rows
    }
}
if {$rows != [llength $slvt_cells]} {
    puts "FAIL: the power report gives $rows of [llength $slvt_cells] SLVT cells"
    exit 1
}
set slvt [llength $slvt_cells]
puts [format "leakage at TT: cells %.4f mW (SLVT cells %.4f mW), blocks %.4f mW; SLVT %d of %d cells, %.1f%%" \
    $cell_leakage $slvt_leakage $macros $slvt $cells [expr {100.0 * $slvt / $cells}]]
