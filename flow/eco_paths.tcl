# Slack through the cells and nets that a metal-only change touched, on a final layout with its
# extracted parasitics: each spare's output, the driver of each changed net of the frozen layout,
# and the ports that the change reaches. Run on the frozen layout too, for the figures before.
source flow/reports.tcl
source flow/load_corners.tcl
read_db $::env(ECO_PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_PATHS_SPEF)
read_spef -corner fast $::env(ECO_PATHS_SPEF)

proc through_slack {pin side scene} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -through $pin -format slack_only
    }
    if {![regexp -line {^\S+\s+(-?[0-9.]+)\s*$} $text -> slack]} {
        return "-"
    }
    format %.1f $slack
}

proc slack_row {out label pin} {
    set row [list $label]
    foreach {side scene} {max slow max fast min slow min fast} {
        lappend row [through_slack $pin $side $scene]
    }
    puts $out [format "%-44s %9s %9s %9s %9s" {*}$row]
}

set block [ord::get_db_block]
set out [open $::env(ECO_PATHS_REPORT) w]
puts $out [format "%-44s %9s %9s %9s %9s" "through" setup_SS setup_FF hold_SS hold_FF]

# spares in use
set cells {}
set file [open $::env(ECO_MAP)]
foreach line [split [read $file] \n] {
    set cell [lindex [string trim [regsub {#.*$} $line ""]] 0]
    if {[string match spare_* $cell] && $cell ni $cells && [$block findInst $cell] ne "NULL"} {
        lappend cells $cell
    }
}
close $file
foreach cell [lsort $cells] {
    set pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    slack_row $out "$cell/[get_property $pin lib_pin_name]" $pin
}

# drivers of the changed nets that the frozen layout already had
set file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [string match eco* $name]} continue
    foreach iterm [$net getITerms] {
        set inst [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] && ![string match spare_* $inst]} {
            set pin [get_pins $inst/[[$iterm getMTerm] getName]]
            slack_row $out "$name ([get_full_name $pin])" $pin
        }
    }
}
close $file

foreach port $::env(ECO_PATHS_PORTS) {
    slack_row $out "port $port" [get_ports $port]
}
close $out
