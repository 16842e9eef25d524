# Level and tree chain of every register of one database, with the registers of each level by unit

source flow/checks.tcl
source flow/reports.tcl
if {[info exists ::env(REPORT_MACRO_LIBS)]} {
    set ::env(MACRO_LIBS) $::env(REPORT_MACRO_LIBS)
    set ::env(MACRO_FAST_LIBS) $::env(REPORT_MACRO_FAST_LIBS)
}
source flow/load_corners.tcl
read_db $::env(LEVELS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed databases are extracted as the final stage and make clock-tree do, or read from a SPEF
# such as the views' sign-off extraction. Earlier ones are estimated from placement with the clock
# wires on M5, as the clock tree stage reports them.
if {[string match *.spef $::env(LEVELS_WIRES)]} {
    read_spef $::env(LEVELS_WIRES)
} elseif {$::env(LEVELS_WIRES) eq "extracted"} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_for_timing
} elseif {$::env(LEVELS_WIRES) eq "global_route"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
    string map {\\ ""} $name
}
proc master_name {inst} {
    [$inst getMaster] getName
}
proc is_tree_cell {inst} {
    regexp {^(BUF|CKBUF|INV|CKINV|HB|ICG)} [master_name $inst]
}
# latest rising slew at a pin, SS
proc rising_slew {pin} {
    with_output_to_variable text { report_slews -scenes slow $pin }
    if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> low high]} {
        error "no rising slew at [get_full_name $pin] in: $text"
    }
    return $high
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# tree walk from the clk port
# Each sink keeps the chain of tree cells above it, the entry buffer first.
set sinks {}
set tree_cells {}
proc walk {net chain} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_tree_cell $inst]} {
            lappend ::sinks [list $iterm $chain]
            continue
        }
        set name [$inst getName]
        if {[dict exists $::tree_parent $name]} {
            error "the clock reaches [plain $name] twice"
        }
        dict set ::tree_parent $name [lindex $chain end]
        dict set ::tree_input $name $iterm
        lappend ::tree_cells $inst
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                walk [$out getNet] [concat $chain [list $name]]
            }
        }
    }
}
set tree_parent [dict create]
set tree_input [dict create]
walk [[$block findBTerm clk] getNet] {}

# registers as the latency report counts them
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    dict set register_pins [get_full_name $pin] 1
}

set by_level [dict create]
set out [open $::env(LEVELS_REGISTERS) w]
puts $out [join {register master level x y arrival_ss arrival_ff chain} \t]
set count 0
foreach sink $sinks {
    lassign $sink iterm chain
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set pin [sta::db_to_sta_pin $iterm]
    set name [get_full_name $pin]
    if {![dict exists $register_pins $name]} {
        error "the tree reaches $name, which is no register clock pin"
    }
    dict unset register_pins $name
    lassign [centre $inst] x y
    puts $out [join [list [plain [$inst getName]] [master_name $inst] [llength $chain] \
        [format %.3f $x] [format %.3f $y] \
        [format %.1f [clock_arrival $pin slow]] [format %.1f [clock_arrival $pin fast]] \
        [join [lmap cell $chain { plain $cell }] ,]] \t]
    incr count
    set unit [lindex [split [plain [$inst getName]] .] 0]
    dict lappend by_level [llength $chain] [expr {[string match spare_* $unit] ? "spare" : $unit}]
}
close $out
if {[dict size $register_pins]} {
    error "[dict size $register_pins] register clock pins are off the tree, such as [lindex [dict keys $register_pins] 0]"
}

# tree cells with their place, parent and fanout
set out [open $::env(LEVELS_CELLS) w]
puts $out [join {cell master parent x y fanout input_ss output_ss input_slew_ss output_slew_ss} \t]
foreach inst $tree_cells {
    lassign [centre $inst] x y
    set input [dict get $tree_input [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    set fanout [llength [lmap pin [[$output getNet] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]]
    set input_time [format %.1f [clock_arrival [sta::db_to_sta_pin $input] slow]]
    puts $out [join [list [plain [$inst getName]] [master_name $inst] [plain [dict get $tree_parent [$inst getName]]] \
        [format %.3f $x] [format %.3f $y] $fanout $input_time \
        [format %.1f [clock_arrival [sta::db_to_sta_pin $output] slow]] \
        [format %.1f [rising_slew [sta::db_to_sta_pin $input]]] [format %.1f [rising_slew [sta::db_to_sta_pin $output]]]] \t]
}
close $out
foreach level [lsort -integer [dict keys $by_level]] {
    set units [dict create]
    foreach unit [dict get $by_level $level] {
        dict incr units $unit
    }
    puts "level $level: [llength [dict get $by_level $level]] registers, [lsort -stride 2 -index 1 -integer -decreasing $units]"
}
puts "wrote $count registers and [llength $tree_cells] tree cells of $::env(LEVELS_DB)"
