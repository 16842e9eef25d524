# Functional ECO on the routed database of a frozen release. The changed fan-in cones, as
# scripts/eco_cones.py took them from the patched RTL's netlist, are copied into the database.
# Start cells keep their places, new cells go into free sites, and only the nets whose pins
# changed are routed again.
source flow/checks.tcl
source flow/reports.tcl
source flow/load_corners.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

extract_for_timing
report_stage 6_0_eco_start

# Register outputs that the new cones read, and their setup slack before the change. Where the
# frozen paths through such an output have little slack left, the new loads hang on one buffer, so
# that those paths see a single small input in place of several gates and their wires.
set leaf_slack {}
foreach cell [concat [dict get $cones gates] [dict get $cones new_registers]] {
    dict for {pin ref} [dict get $cell pins] {
        if {![dict exists $ref register]} continue
        set inst [[ord::get_db_block] findInst [dict get $ref register]]
        if {$inst eq "NULL"} continue
        set name "[$inst getName]/[dict get $ref pin]"
        set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [dict get $ref pin]"] slack_max]
        dict set leaf_slack [dict get $ref register] [dict get $ref pin] $slack
    }
}

set port_slack {}
foreach endpoint [dict get $cones endpoints] {
    if {[dict exists $endpoint port]} {
        set port [get_ports [dict get $endpoint port]]
        dict set port_slack [dict get $endpoint port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
}

# The fill comes out while cells are added, and goes back in around them at the end
remove_fillers
global_route -start_incremental

set new_insts {}
set touched_nets {}
set new_nets {}
set isolated {}

# Names as the netlist reader keeps them, with the brackets of a register's name escaped, so that
# DEF and parasitics do not read them as bus bits
proc db_name {name} {
    set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the frozen database"
    }
    return $inst
}

# The net of a leaf or of a new net, created where it does not exist yet
proc cone_net {ref} {
    global block new_nets touched_nets new_insts
    if {[dict exists $ref net]} {
        set name [dict get $ref net]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            lappend new_nets $name
        }
        return $net
    }
    if {[dict exists $ref register]} {
        set register [dict get $ref register]
        set pin [dict get $ref pin]
        set inst [find_inst $register]
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9]+} "${::prefix}${register}_$pin" _]]
            $iterm connect $net
            lappend new_nets [$net getName]
            return $net
        }
        if {[lsearch -exact $new_nets [$net getName]] >= 0} {
            return $net
        }
        lappend touched_nets [$net getName]
        if {![dict exists $::leaf_slack $register $pin] || [dict get $::leaf_slack $register $pin] >= $::env(ECO_ISOLATE_SLACK)} {
            return $net
        }
        set buffer_name "${::prefix}isolate_[llength $::isolated]"
        set buffer [$block findInst $buffer_name]
        foreach {key value} $::isolated {
            if {$key eq [$net getName]} {
                return [[$value findITerm Y] getNet]
            }
        }
        set buffer [odb::dbInst_create $block [$::db findMaster $::env(ECO_ISOLATE_BUFFER)] $buffer_name]
        set output [odb::dbNet_create $block "${buffer_name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        lappend ::new_insts $buffer
        lappend new_nets [$output getName]
        lappend ::isolated [$net getName] $buffer
        puts "isolated the new loads of $register/$pin ([format %.1f [dict get $::leaf_slack $register $pin]] ps) behind $buffer_name"
        return $output
    }
    if {[dict exists $ref port]} {
        set net [[$block findBTerm [dict get $ref port]] getNet]
        lappend touched_nets [$net getName]
        return $net
    }
    error "no net for $ref"
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# new registers, as scan flops of the same size and flavour
foreach register [dict get $cones new_registers] {
    set master [dict get $register master]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master -> size flavour]} {
        error "no scan twin for $master"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [db_name [dict get $register name]]]
    lappend new_insts $inst
}

# cone gates
foreach gate [dict get $cones gates] {
    set master [$db findMaster [dict get $gate master]]
    if {$master eq "NULL"} {
        error "no master [dict get $gate master]"
    }
    lappend new_insts [odb::dbInst_create $block $master [dict get $gate name]]
}

foreach register [dict get $cones new_registers] {
    set inst [find_inst [dict get $register name]]
    dict for {pin ref} [dict get $register pins] {
        [$inst findITerm $pin] connect [cone_net $ref]
    }
}
foreach gate [dict get $cones gates] {
    set inst [find_inst [dict get $gate name]]
    dict for {pin ref} [dict get $gate pins] {
        [$inst findITerm $pin] connect [cone_net $ref]
    }
}

# Changed endpoints take the new cone in place of the old one. At a port, the old driver is the
# first cell behind the port's buffers.
set swept_from {}
foreach endpoint [dict get $cones endpoints] {
    set cone [cone_net [dict get $endpoint from]]
    if {[dict exists $endpoint port]} {
        set net [[$block findBTerm [dict get $endpoint port]] getNet]
        while {1} {
            set driver [output_iterm $net]
            set master [[$driver getInst] getMaster]
            if {![string match BUF* [$master getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {[load_count $net] != 1} {
            error "the old driver of [dict get $endpoint port] also feeds other logic"
        }
        lappend swept_from [$driver getInst]
        $driver disconnect
        foreach iterm [$cone getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        set new_nets [lsearch -all -inline -not -exact $new_nets [$cone getName]]
        odb::dbNet_destroy $cone
        lappend touched_nets [$net getName]
    } else {
        set iterm [[find_inst [dict get $endpoint register]] findITerm [dict get $endpoint pin]]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $cone
        lappend touched_nets [$old getName]
        lappend swept_from [output_iterm $old]
    }
}

# dead gates of the old cones
set removed {}
while {[llength $swept_from]} {
    set inst [lindex $swept_from 0]
    set swept_from [lrange $swept_from 1 end]
    if {[$inst getName] in $removed} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL)} [$master getName]]} continue
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [load_count $net] > 0} {
            set used 1
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    if {$used} continue
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        lappend touched_nets [$net getName]
        set driver [output_iterm $net]
        if {$driver ne "NULL"} {
            lappend swept_from [$driver getInst]
        }
    }
}
puts "removed cells: [llength $removed] ([join $removed { }])"

# Placement
# Each new cell starts at the centre of the cells that it connects to, an isolating buffer at its
# driver, and the detailed placer then finds them free sites while every start cell is locked
# where it stands.
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names {}
foreach inst $new_insts {
    lappend new_names [$inst getName]
}
set isolating {}
foreach {net buffer} $isolated {
    lappend isolating [$buffer getName]
    lassign [cell_centre [[output_iterm [$block findNet $net]] getInst]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_insts {
        if {[$inst getName] in $isolating} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[$neighbour getName] in $new_names && $pass == 0} continue
                lassign [cell_centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_names && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Clock, scan enable and scan chain of the new flops, from the nearest start flop
# The port or clock gate at the root of a clock net, through the tree's buffers and inverters
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return "port:[[lindex [$net getBTerms] 0] getName]"
        }
        set driver [output_iterm $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|CLKBUF)} [[$inst getMaster] getName]]} {
            return "cell:[$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc nearest_flop {inst root} {
    global new_names block
    lassign [cell_centre $inst] x y
    set best ""
    set best_distance 1e12
    foreach other [$block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]] || [$other getName] in $new_names} continue
        set clock [[$other findITerm CLK] getNet]
        if {![info exists ::roots($clock)]} {
            set ::roots($clock) [clock_root $clock]
        }
        if {$::roots($clock) ne $root} continue
        lassign [cell_centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

set flops {}
foreach register [dict get $cones new_registers] {
    set inst [find_inst [dict get $register name]]
    set flop [nearest_flop $inst "port:[dict get $register clock]"]
    if {$flop eq ""} {
        error "no start flop is clocked from [dict get $register clock] alone"
    }
    foreach pin {CLK SE} {
        set net [[$flop findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        lappend touched_nets [$net getName]
    }
    lassign [cell_centre $inst] x y
    lappend flops [list $inst $x]
}

# The new flops join the chain behind the start flop nearest to the first of them, west to east,
# where that flop's output drives the next one's scan input directly
if {[llength $flops]} {
    set flops [lsort -integer -index 1 $flops]
    set first [lindex $flops 0 0]
    lassign [cell_centre $first] x y
    set candidates {}
    foreach other [$block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]] || [$other getName] in $new_names} continue
        set next {}
        foreach iterm [[[$other findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1} continue
        lassign [cell_centre $other] ox oy
        lappend candidates [list $other [lindex $next 0] [expr {abs($ox - $x) + abs($oy - $y)}]]
    }
    lassign [lindex [lsort -integer -index 2 $candidates] 0] before after
    set previous [[$before findITerm QN] getNet]
    lappend touched_nets [$previous getName]
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $after disconnect
    $after connect $previous
    puts "scan: [llength $flops] flops after [$before getName], ahead of [[$after getInst] getName]"
}

# Routing
# Wires of every net whose pins changed are taken out, and global and detailed routing
# reconnect those nets alone.
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "nets touched: [llength $touched_nets], new nets: [llength $new_nets]"

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS)/6_1_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

set antennas [check_antennas -report_file $::env(REPORTS)/6_1_eco_antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
    error "$antennas antenna violations after the ECO route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

router_markers $::env(REPORTS)/6_1_eco_drc.rpt
set faults [wiring_faults]
puts "wiring faults: $faults"

set report [open $::env(REPORTS)/6_1_eco_changes.txt w]
puts $report "added: [llength $new_names]"
foreach name $new_names {
    set inst [$block findInst $name]
    lassign [cell_centre $inst] x y
    puts $report [format "  %-40s %-24s %8.3f %8.3f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "removed: [llength $removed]"
foreach name $removed {
    puts $report "  $name"
}
puts $report "nets rerouted: [llength $touched_nets] with new pins, [llength $new_nets] new"
foreach name [concat $touched_nets $new_nets] {
    puts $report "  $name"
}
close $report

# The database is written ahead of extraction, which drops the router's patches
write_db $::env(RESULTS)/6_1_eco.odb

extract_for_timing
report_stage 6_1_eco
report_register_latency $::env(REPORTS)/6_1_eco_latency.txt

# Slack at every changed endpoint, with the scan enable free so that shift paths are timed too
set report [open $::env(REPORTS)/6_1_eco_endpoints.txt w]
set points {}
foreach register [dict get $cones new_registers] {
    foreach pin {D SI} {
        lappend points "[dict get $register name]/$pin"
    }
}
lappend points "[[$after getInst] getName]/SI"
unset_case_analysis [get_ports scan_en]
foreach point $points {
    set pin [get_pins $point]
    puts $report [format "%-48s setup %7.1f  hold %7.1f" $point [get_property $pin slack_max] [get_property $pin slack_min]]
}
set_case_analysis 0 [get_ports scan_en]
foreach endpoint [dict get $cones endpoints] {
    if {[dict exists $endpoint port]} {
        set port [get_ports [dict get $endpoint port]]
        lassign [dict get $port_slack [dict get $endpoint port]] setup hold
        puts $report [format "%-48s setup %7.1f  hold %7.1f  (frozen: setup %7.1f  hold %7.1f)" \
            [dict get $endpoint port] [get_property $port slack_max] [get_property $port slack_min] $setup $hold]
    }
}
close $report
foreach endpoint [dict get $cones endpoints] {
    if {[dict exists $endpoint port]} {
        report_checks -to [get_ports [dict get $endpoint port]] -path_delay max -scenes slow \
            -fields {fanout cap slew} -digits 1 >> $::env(REPORTS)/6_1_eco_endpoints.txt
    }
}
