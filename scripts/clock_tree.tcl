# Clock tree of a final layout by branch, at both corners

source flow/checks.tcl
source flow/reports.tcl

# Instance names of a checkpoint, for the hold buffers of the final round. The router reads one
# database a session, so make runs this part on its own for each checkpoint.
if {[info exists ::env(TREE_LIST_DB)]} {
    read_db $::env(TREE_LIST_DB)
    set out [open $::env(TREE_LIST) w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $out [$inst getName]
    }
    close $out
    exit
}

set results $::env(TREE_RESULTS)
set latency_report $results/reports/6_final_latency.txt
set inputs [list $results/6_final.odb $latency_report]
foreach name {TREE_BEFORE_LIST TREE_ECO_LIST TREE_POWER} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        lappend inputs $::env($name)
    }
}
foreach file $inputs {
    if {![file exists $file]} {
        error "$file does not exist"
    }
}

# final layout, timed as the final stage times it
if {[info exists ::env(REPORT_MACRO_LIBS)]} {
    set ::env(MACRO_LIBS) $::env(REPORT_MACRO_LIBS)
    set ::env(MACRO_FAST_LIBS) $::env(REPORT_MACRO_FAST_LIBS)
}
source flow/load_corners.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes {slow fast}

proc master_name {inst} {
    [$inst getMaster] getName
}

proc is_tree_cell {inst} {
    regexp {^(BUF|CKBUF|INV|CKINV|HB|ICG)} [master_name $inst]
}

proc is_gate {inst} {
    string match ICG* [master_name $inst]
}

proc is_block {inst} {
    [$inst getMaster] isBlock
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc plain {name} {
    string map {\\ ""} $name
}

proc sta_pin {iterm} {
    sta::db_to_sta_pin $iterm
}

proc arrival {iterm scene} {
    clock_arrival [sta_pin $iterm] $scene
}

# latest rising slew at a pin
proc rising_slew {iterm scene} {
    with_output_to_variable text { report_slews -scenes $scene [sta_pin $iterm] }
    if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> low high]} {
        error "no rising slew at [plain [$iterm getName]] at $scene in: $text"
    }
    return $high
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc minimum {values} {
    tcl::mathfunc::min {*}$values
}

proc maximum {values} {
    tcl::mathfunc::max {*}$values
}

# count of each value, as "7: 120, 8: 3299"
proc distribution {values} {
    set counts [dict create]
    foreach value $values {
        dict incr counts $value
    }
    join [lmap value [lsort -integer [dict keys $counts]] { format "%d: %d" $value [dict get $counts $value] }] ", "
}

proc span {values} {
    set low [minimum $values]
    set high [maximum $values]
    expr {$low == $high ? $low : "$low-$high"}
}

# table lines
set lines {}
proc put {args} {
    lappend ::lines [format {*}$args]
}
proc title {text} {
    lappend ::lines "" $text [string repeat - [string length $text]]
}

# a figure at each corner, side by side, under the headings of each
proc corners {script} {
    join [lmap scene $::scenes { format %11.1f [uplevel 1 [list set scene $scene] \; $script] }] ""
}
proc headings {args} {
    join [lmap name $args { format %11s%11s "$name SS" "$name FF" }] ""
}

# tree walk
# Each tree cell and each sink pin keeps its parent, its level, the gate above it and its stages
# below that gate.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
    error "no clk port"
}
set tree [dict create]
set tree_cells {}
set sinks {}

proc walk {net parent level gate stages} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_tree_cell $inst]} {
            lappend ::sinks [dict create iterm $iterm parent $parent level $level gate $gate stages $stages]
            continue
        }
        set name [$inst getName]
        if {[dict exists $::tree $name]} {
            error "the clock reaches [plain $name] twice"
        }
        if {[is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
            error "the clock reaches [plain [$iterm getName]], not the gate's clock pin"
        }
        set output [output_iterm $inst]
        if {$output eq ""} {
            error "tree cell [plain $name] drives nothing"
        }
        dict set ::tree $name [dict create inst $inst input $iterm output $output parent $parent \
            level [expr {$level + 1}] gate $gate stages $stages]
        lappend ::tree_cells $name
        if {[is_gate $inst]} {
            walk [$output getNet] $name [expr {$level + 1}] $name 0
        } else {
            walk [$output getNet] $name [expr {$level + 1}] $gate [expr {$stages + 1}]
        }
    }
}
walk [$clock_port getNet] "" 0 "" 0
if {![llength $tree_cells]} {
    error "the clk port drives no tree cell"
}

# sinks: the registers that report_register_latency takes, and the blocks' clock pins
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_block [sta::sta_to_db_inst $cell]]} continue
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    dict set register_pins [get_full_name $pin] 1
}
set registers {}
set block_sinks {}
foreach sink $sinks {
    set iterm [dict get $sink iterm]
    set name [get_full_name [sta_pin $iterm]]
    if {[is_block [$iterm getInst]]} {
        lappend block_sinks $sink
    } elseif {[dict exists $register_pins $name]} {
        lappend registers $sink
        dict unset register_pins $name
    } else {
        error "the clock tree reaches $name, which is no register's clock pin"
    }
}
if {[dict size $register_pins]} {
    error "[dict size $register_pins] register clock pins do not hang on the clock tree, such as [lindex [dict keys $register_pins] 0]"
}
if {![llength $registers]} {
    error "the clock tree reaches no register"
}
set block_sink_iterms [lmap sink $block_sinks { dict get $sink iterm }]
foreach inst [$block getInsts] {
    if {![is_block $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL" && $iterm ni $block_sink_iterms} {
            error "block clock pin [plain [$iterm getName]] does not hang on the clock tree"
        }
    }
}

# register arrivals
foreach scene $scenes {
    set register_times($scene) [lmap sink $registers { arrival [dict get $sink iterm] $scene }]
    set register_mean($scene) [mean $register_times($scene)]
}

# The final latency report must give the same count and mean
set report [open $latency_report]
set report_text [read $report]
close $report
foreach scene $scenes {
    if {![regexp -line "^$scene\\s+registers\\s+(\\d+)\\s+latency min\\s+\\S+\\s+mean\\s+(\\S+)" \
            $report_text -> count reported]} {
        error "no $scene register line in $latency_report"
    }
    if {$count != [llength $registers] || abs($register_mean($scene) - $reported) > 0.5} {
        error [format "%s: %d registers with a mean of %.1f ps here, %d with %.1f ps in %s" \
            $scene [llength $registers] $register_mean($scene) $count $reported $latency_report]
    }
    set report_mean($scene) $reported
}

# sinks below each tree cell
foreach name $tree_cells {
    set below($name) {}
}
foreach sink [concat $registers $block_sinks] {
    set parent [dict get $sink parent]
    while {$parent ne ""} {
        lappend below($parent) $sink
        set parent [dict get $tree $parent parent]
    }
}
proc block_count {sinks} {
    set count 0
    foreach sink $sinks {
        incr count [is_block [[dict get $sink iterm] getInst]]
    }
    return $count
}

# register file gates and logic gates
set block_gates {}
set logic_gates {}
foreach name $tree_cells {
    if {![is_gate [dict get $tree $name inst]]} continue
    set to_blocks [block_count $below($name)]
    if {$to_blocks == 0} {
        lappend logic_gates $name
    } elseif {$to_blocks == [llength $below($name)]} {
        lappend block_gates $name
    } else {
        error "clock gate [plain $name] drives blocks and registers"
    }
}
set logic_gates [lsort -dictionary $logic_gates]
set block_gates [lsort -dictionary $block_gates]

# kind of each tree cell, by the sinks below it
foreach name $tree_cells {
    set sinks_below $below($name)
    set blocks_below [block_count $sinks_below]
    set gated_below [llength [lsearch -all -inline -not -exact [lmap sink $sinks_below { dict get $sink gate }] ""]]
    if {![llength $sinks_below]} {
        error "tree cell [plain $name] reaches no sink"
    } elseif {$blocks_below == [llength $sinks_below]} {
        set kind($name) "block pins only"
    } elseif {$name in $logic_gates} {
        set kind($name) "logic gate"
    } elseif {[dict get $tree $name gate] ne ""} {
        set kind($name) "below a gate"
    } elseif {$gated_below == 0 && $blocks_below == 0} {
        set kind($name) "ungated"
    } else {
        set kind($name) "shared"
    }
}

lappend lines "# Clock tree of $::env(DESIGN), generated by scripts/clock_tree.tcl from [file normalize $results/6_final.odb]"
lappend lines "# Times in ps on extracted wires. An arrival is the clock's rising edge at a pin, midway between its"
lappend lines "# early and late edge, as in the final latency report. SS is the slow corner, FF the fast one."
lappend lines "# A level is a tree cell (buffer, inverter or clock gate) from the clk port to a pin, and stages are"
lappend lines "# the tree cells between a gate and its registers. A gate's delay is from CLK to GCLK, its slew the"
lappend lines "# latest rising slew at GCLK. A register file pin's advance is the earliest register that launches"
lappend lines "# into that register file less the pin's arrival, and a block pin is ahead of the registers' mean."

# root
set roots [lmap name $tree_cells {
    expr {[dict get $tree $name parent] eq "" && [block_count $below($name)] < [llength $below($name)] ? $name : [continue]}
}]
if {[llength $roots] != 1} {
    error "expected one root buffer on the clk net with registers below it, found [llength $roots]"
}
set root [lindex $roots 0]
title "Pin to root"
put "%-44s %-24s%s" pin cell [headings arrival]
put "%-44s %-24s%s" "clk (port)" "" [corners { clock_arrival [get_ports clk] $scene }]
foreach side {input output} {
    set iterm [dict get $tree $root $side]
    put "%-44s %-24s%s" [plain [$iterm getName]] [master_name [dict get $tree $root inst]] [corners { arrival $iterm $scene }]
}

# register file branches
# Each gate of a block hangs on a cell of its own branch, the pair buffer. The advance is the
# earliest register that launches into the block, less the block pin's arrival.
if {[llength $block_gates]} {
    set pair_buffers [lsort -dictionary -unique [lmap gate $block_gates { dict get $tree $gate parent }]]
    title "Register file branches: pair buffers"
    put "%-22s %-22s %-10s %-18s %5s%s" "pair buffer" cell "tap net" "tap driver" level [headings output]
    foreach buffer $pair_buffers {
        if {$buffer eq ""} {
            error "a register file gate hangs on the clk port itself"
        }
        set net [[dict get $tree $buffer input] getNet]
        set driver_name ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver_name "[$bterm getName] (port)"
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_name [plain [$iterm getName]]
            }
        }
        set output [dict get $tree $buffer output]
        put "%-22s %-22s %-10s %-18s %5d%s" [plain $buffer] [master_name [dict get $tree $buffer inst]] \
            [plain [$net getName]] $driver_name [dict get $tree $buffer level] [corners { arrival $output $scene }]
    }

    foreach gate $block_gates {
        foreach sink $below($gate) {
            set block_inst [[dict get $sink iterm] getInst]
            set block_name [$block_inst getName]
            if {[info exists launch($block_name,slow)]} continue
            set data_pins [get_pins -of_objects [sta::db_inst_to_sta $block_inst] -filter "direction == input && !is_clock"]
            set launch_cells [lmap start [get_fanin -to $data_pins -startpoints_only -only_cells] {
                expr {[is_block [sta::sta_to_db_inst $start]] ? [continue] : $start}
            }]
            if {![llength $launch_cells]} {
                error "no register launches into [plain $block_name]"
            }
            set launch_pins [get_pins -of_objects $launch_cells -filter "is_clock"]
            foreach scene $scenes {
                set launch($block_name,$scene) [minimum [lmap pin $launch_pins { clock_arrival $pin $scene }]]
            }
        }
    }

    title "Register file branches: gates"
    put "%-32s %-18s %-16s%s  %-26s%s" gate cell "pair buffer" [headings CLK delay slew] \
        "register file pin" [headings pin advance]
    foreach gate $block_gates {
        set clock [dict get $tree $gate input]
        set gated [dict get $tree $gate output]
        if {[llength $below($gate)] != 1} {
            error "register file gate [plain $gate] drives [llength $below($gate)] pins"
        }
        set pin [dict get [lindex $below($gate) 0] iterm]
        set block_name [[$pin getInst] getName]
        put "%-32s %-18s %-16s%s%s%s  %-26s%s%s" [plain $gate] [master_name [dict get $tree $gate inst]] \
            [plain [dict get $tree $gate parent]] \
            [corners { arrival $clock $scene }] \
            [corners { expr {[arrival $gated $scene] - [arrival $clock $scene]} }] \
            [corners { rising_slew $gated $scene }] \
            [plain [$pin getName]] [corners { arrival $pin $scene }] \
            [corners { expr {$launch($block_name,$scene) - [arrival $pin $scene]} }]
    }
    put "the flow's advance (earliest launch into any register file less the latest register file pin):%s" \
        [corners { sram_advance $scene }]
}

# block clock pins on the trunk
set trunk_sinks [lmap sink $block_sinks { expr {[dict get $sink gate] eq "" ? $sink : [continue]} }]
if {[llength $trunk_sinks]} {
    title "Trunk to the blocks' clock pins"
    put "%-20s %5s%s" pin level [headings arrival ahead]
    foreach pair [lsort -dictionary -index 1 [lmap sink $trunk_sinks { list $sink [plain [[dict get $sink iterm] getName]] }]] {
        lassign $pair sink name
        set iterm [dict get $sink iterm]
        put "%-20s %5d%s%s" $name [dict get $sink level] [corners { arrival $iterm $scene }] \
            [corners { expr {$register_mean($scene) - [arrival $iterm $scene]} }]
    }
}

# logic gates
if {[llength $logic_gates]} {
    title "Logic clock gates"
    put "%-44s %-24s %5s%s %6s %9s%s" gate cell level [headings CLK delay slew] stages registers [headings mean]
    foreach gate $logic_gates {
        set clock [dict get $tree $gate input]
        set gated [dict get $tree $gate output]
        set own [lmap sink $below($gate) { expr {[dict get $sink gate] eq $gate ? $sink : [continue]} }]
        if {![llength $own]} {
            error "clock gate [plain $gate] drives no register"
        }
        put "%-44s %-24s %5d%s%s%s %6s %9d%s" [plain $gate] [master_name [dict get $tree $gate inst]] \
            [dict get $tree $gate level] \
            [corners { arrival $clock $scene }] \
            [corners { expr {[arrival $gated $scene] - [arrival $clock $scene]} }] \
            [corners { rising_slew $gated $scene }] \
            [span [lmap sink $own { dict get $sink stages }]] [llength $own] \
            [corners { mean [lmap sink $own { arrival [dict get $sink iterm] $scene }] }]
    }
    set gated_registers [lmap sink $registers { expr {[dict get $sink gate] ne "" ? $sink : [continue]} }]
    put "%d gates, %d registers behind them, stages from gate to register %s" [llength $logic_gates] \
        [llength $gated_registers] [distribution [lmap sink $gated_registers { dict get $sink stages }]]
}

# tree cells by type, and their area
proc cells_by_type {names} {
    set counts [dict create]
    foreach name $names {
        dict incr counts [master_name [dict get $::tree $name inst]]
    }
    join [lmap type [lsort -dictionary [dict keys $counts]] { format "%d %s" [dict get $counts $type] $type }] ", "
}
proc area {names} {
    set total 0.0
    foreach name $names {
        set master [[dict get $::tree $name inst] getMaster]
        set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    return $total
}

# ungated registers
set ungated [lmap sink $registers { expr {[dict get $sink gate] eq "" ? $sink : [continue]} }]
if {![llength $ungated]} {
    error "no register hangs on the tree without a gate"
}
set ungated_cells [lmap name $tree_cells { expr {$kind($name) eq "ungated" ? $name : [continue]} }]
title "Ungated registers"
put "%-44s %d" registers [llength $ungated]
put "%-44s %s" levels [distribution [lmap sink $ungated { dict get $sink level }]]
put "%-44s%s" "" [headings ""]
put "%-44s%s" "mean arrival" [corners { mean [lmap sink $ungated { arrival [dict get $sink iterm] $scene }] }]
put "%-44s %d (%.2f um2)" "tree cells that serve only these" [llength $ungated_cells] [area $ungated_cells]
put "%-44s %s" "  by type" [cells_by_type $ungated_cells]

# power of the tree cells in a sign-off run
set power [dict create]
if {[info exists ::env(TREE_POWER)] && $::env(TREE_POWER) ne ""} {
    set file [open $::env(TREE_POWER)]
    set header [split [gets $file] \t]
    set name_column [lsearch -exact $header instance]
    set cell_column [lsearch -exact $header cell]
    set total_column [lsearch -exact $header total_w]
    if {$name_column < 0 || $cell_column < 0 || $total_column < 0} {
        error "$::env(TREE_POWER) has no instance, cell and total_w columns"
    }
    while {[gets $file row] >= 0} {
        set fields [split $row \t]
        dict set power [lindex $fields $name_column] [list [lindex $fields $cell_column] [lindex $fields $total_column]]
    }
    close $file
    foreach name $tree_cells {
        set key [plain $name]
        if {![dict exists $power $key]} {
            error "tree cell $key is missing from $::env(TREE_POWER)"
        }
        lassign [dict get $power $key] cell watts
        if {$cell ne [master_name [dict get $tree $name inst]]} {
            error "$key is $cell in $::env(TREE_POWER) and [master_name [dict get $tree $name inst]] in the layout"
        }
        if {![string is double -strict $watts]} {
            error "no power figure for $key in $::env(TREE_POWER)"
        }
    }
}
proc milliwatts {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [lindex [dict get $::power [plain $name]] 1]}]
    }
    expr {1e3 * $total}
}
proc cell_row {label names} {
    set row [format "%-44s %5d %11.2f" $label [llength $names] [area $names]]
    if {[dict size $::power]} {
        append row [format " %11.4f" [milliwatts $names]]
    }
    lappend ::lines $row
}

# all registers
title "All registers (block clock pins and clock gates left out)"
put "%-44s %d" registers [llength $registers]
put "%-44s%s" "" [headings ""]
put "%-44s%s" "mean insertion" [corners { set register_mean($scene) }]
put "%-44s%s" "  the final latency report's mean" [corners { set report_mean($scene) }]
put "%-44s%s" "min insertion" [corners { minimum $register_times($scene) }]
put "%-44s%s" "max insertion" [corners { maximum $register_times($scene) }]
put "%-44s%s" "skew" [corners { expr {[maximum $register_times($scene)] - [minimum $register_times($scene)]} }]
set levels [lmap sink $registers { dict get $sink level }]
put "%-44s %d / %.2f / %d" "levels min / mean / max" [minimum $levels] [mean $levels] [maximum $levels]
put "%-44s %s" levels [distribution $levels]

# tree cells
title "Tree cells"
set heading [expr {[dict size $power] ? "count   area (um2)  power (mW)" : "count   area (um2)"}]
put "%-44s %s" kind $heading
foreach kind_name {shared ungated "logic gate" "below a gate" "block pins only"} {
    set names [lmap name $tree_cells { expr {$kind($name) eq $kind_name ? $name : [continue]} }]
    if {[llength $names]} {
        cell_row $kind_name $names
    }
}
cell_row all $tree_cells
lappend lines ""
put "%-44s %s" type $heading
set types [dict create]
foreach name $tree_cells {
    dict lappend types [master_name [dict get $tree $name inst]] $name
}
foreach type [lsort -dictionary [dict keys $types]] {
    cell_row $type [dict get $types $type]
}
if {[dict size $power]} {
    put "power: the sign-off run's total of each cell, from %s" [file normalize $::env(TREE_POWER)]
}

# hold buffers of the final round
# The timer names the hold buffers that it adds hold<N>. Those of the final round are in the repair
# round's database and not in the fill stage's. Each counts in the first group that one of its
# endpoints falls in: the registers that capture each port group of TREE_PORT_GROUPS (at any of
# their pins), then the blocks' input pins, then the registers of each unit (the first part of
# their name) and the output ports.
if {[info exists ::env(TREE_BEFORE_LIST)] && $::env(TREE_BEFORE_LIST) ne ""} {
    proc read_names {file} {
        set channel [open $file]
        set names [split [string trim [read $channel]] \n]
        close $channel
        if {![llength $names]} {
            error "$file lists no instance"
        }
        return $names
    }
    set before [dict create]
    foreach name [read_names $::env(TREE_BEFORE_LIST)] {
        dict set before $name 1
    }
    set hold_buffers {}
    foreach name [read_names $::env(TREE_ECO_LIST)] {
        if {[dict exists $before $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "[plain $name] of the repair round is not in the final layout"
        }
        # Hold repair names its cells hold<N>, and setup repair can take a delay cell too
        if {[regexp {^hold[0-9]+$} $name] || [string match HB* [master_name $inst]]} {
            lappend hold_buffers $inst
        }
    }

    set group_names {}
    set capture [dict create]
    foreach pattern [expr {[info exists ::env(TREE_PORT_GROUPS)] ? $::env(TREE_PORT_GROUPS) : ""}] {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "no port matches $pattern"
        }
        set group "$pattern capture registers"
        lappend group_names $group
        foreach cell [get_fanout -from $ports -endpoints_only -only_cells] {
            set name [get_full_name $cell]
            if {$name ne "" && ![is_block [sta::sta_to_db_inst $cell]] && ![dict exists $capture $name]} {
                dict set capture $name $group
            }
        }
        if {![llength [lsearch -all -exact [dict values $capture] $group]]} {
            error "no register captures $pattern"
        }
    }
    proc endpoint_group {endpoint} {
        if {[sta::object_type $endpoint] eq "Port"} {
            return "output ports"
        }
        set cell [get_cells -of_objects $endpoint]
        set name [get_full_name $cell]
        if {[dict exists $::capture $name]} {
            return [dict get $::capture $name]
        }
        set inst [sta::sta_to_db_inst $cell]
        # A top port reached as the top instance's pin
        if {$inst eq "NULL"} {
            return "output ports"
        }
        if {[is_block $inst]} {
            return "[master_name $inst] inputs"
        }
        set parts [split $name .]
        if {[llength $parts] > 1} {
            return "[lindex $parts 0] registers"
        }
        return "top level registers"
    }

    set counts [dict create]
    set several 0
    foreach inst $hold_buffers {
        set groups [lsort -unique [lmap endpoint [get_fanout -from [sta_pin [output_iterm $inst]] -endpoints_only] {
            endpoint_group $endpoint
        }]]
        if {![llength $groups]} {
            error "hold buffer [$inst getName] feeds no endpoint"
        }
        if {[llength $groups] > 1} {
            incr several
        }
        set ranked [concat [lmap group $group_names { expr {$group in $groups ? $group : [continue]} }] \
            [lsearch -all -inline $groups "* inputs"] [lsort -dictionary $groups]]
        dict incr counts [lindex $ranked 0]
    }

    title "Hold buffers"
    put "%-44s %d" "final round (in 6_1_eco, not in 5_3_fill)" [llength $hold_buffers]
    foreach group [concat $group_names [lsort -dictionary [dict keys $counts]]] {
        if {[dict exists $counts $group] && ![info exists shown($group)]} {
            put "%-44s %d" "  $group" [dict get $counts $group]
            set shown($group) 1
        }
    }
    if {$several} {
        put "%-44s %d" "  of which feed more than one group" $several
    }
    set named 0
    set cells 0
    foreach inst [$block getInsts] {
        incr named [regexp {^hold[0-9]+$} [$inst getName]]
        incr cells [string match HB* [master_name $inst]]
    }
    put "%-44s %d" "in the layout, named hold<N>" $named
    put "%-44s %d" "in the layout, of an HB cell" $cells
}

set out [open $::env(TREE_OUT) w]
puts $out [join $lines \n]
close $out
puts "wrote $::env(TREE_OUT): [llength $registers] registers, [llength $tree_cells] tree cells"
