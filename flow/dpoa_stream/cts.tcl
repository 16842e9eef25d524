source flow/checks.tcl
source flow/reports.tcl
source flow/load_corners.tcl
read_db $::env(RESULTS)/3_3_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# register files off the tree
# Each register file port is clocked through its own gate. The tree builder would put those gates
# on the register tree, or the register files on a macro tree of their own. We take the gates'
# clock pins off now and hang them on a branch of the trunk once the register tree stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $srams]
set sram_gates [dict create]
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {wclk rclk}} continue
        set driver [lindex [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]} }] 0]
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        dict set sram_gates [$driver getName] [list $driver $inst]
    }
}
if {[dict size $sram_gates] != 8} {
    error "expected eight register file clock gates, found [dict size $sram_gates]"
}

# The gates are sized once for the register file's 25 fF clock pin, since their delay comes off
# the advance that the register files need for hold.
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
set gate_clock_pins {}
dict for {name entry} $sram_gates {
    lassign $entry gate sram
    $gate swapMaster $gate_master
    set iterm [$gate findITerm CLK]
    if {[$iterm getNet] ne $clock_net} {
        error "clock gate $name is not on the clock net"
    }
    lappend gate_clock_pins $iterm
    $iterm disconnect
}

# register tree
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW)

# The root buffer is the one cell that the clock pin drives, and should stand near the middle
set root [lindex [lmap iterm [$clock_net getITerms] { $iterm getInst }] 0]
set core [$block getCoreArea]
lassign [$root getLocation] root_x root_y
set off_middle [expr {hypot($root_x - ([$core xMin] + [$core xMax]) / 2.0, $root_y - ([$core yMin] + [$core yMax]) / 2.0) / $dbu}]
puts [format "root %s at %.1f %.1f um, %.1f um from the middle of the core" [$root getName] \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] $off_middle]
if {$off_middle > 0.25 * [$core dx] / $dbu} {
    error "the root of the tree stands [format %.1f $off_middle] um from the middle"
}

# register files on the trunk
# Each facing pair takes its own buffer at the north end of its pin channel, just above the row,
# fed from the trunk ahead of the root, and the pair's four clock gates stand beside it. A single
# buffer for all eight ports left them 240 ps behind the registers at the slow corner. Inside the
# channel the buffer dropped 1.5% on VSS, since the channel's short rows reach the grid only
# through their rails.
foreach {west east} $srams pair {0 1} {
    set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $dbu}]
    set y [expr {([[$west getBBox] yMax] / double($dbu)) + $::env(MACRO_HALO) + 0.27}]
    set pins {}
    dict for {name entry} $sram_gates {
        lassign $entry gate sram
        if {$sram ni [list $west $east]} continue
        set iterm [$gate findITerm CLK]
        $iterm connect $clock_net
        lappend pins [get_pins $name/CLK]
        $gate setLocation [expr {round($x * $dbu)}] [expr {round(($y + 0.54) * $dbu)}]
    }
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $pins -location [list $x $y] \
        -buffer_name sram_clock_$pair -net_name sram_clock_$pair
}
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_register_latency $::env(REPORTS)/4_1_cts_latency_tree.txt

# The register files' hold is 55 ps with its derate, and the advance on their clock covers most of
# it at every corner, so we stop here if the tree has lost it.
foreach scene {slow fast} {
    set advance [sram_advance $scene]
    puts [format "register file clocks lead their launching registers by %.1f ps at %s" $advance $scene]
}
if {[sram_advance fast] < $::env(SRAM_CLOCK_ADVANCE)} {
    error "the register files' clock leads by less than $::env(SRAM_CLOCK_ADVANCE) ps at the fast corner"
}

# timing repair
# Hold is repaired with the scan enable free, so that the shift paths between scan flops get
# their padding too. The scan enable's own setup paths are set false meanwhile, because hold repair
# also mends setup where it took slack, and at this period it would time the enable's paths into
# the clock gates as if shift ran at speed. The hold buffers that the platform bars are the right
# cells for hold.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
check_supplies

# The registers that launch into the register files stay off SLVT, for their slower clock-to-output
foreach cell [sram_launch_cells] {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match *_SL $master]} {
        error "[get_full_name $cell] launches into a register file and is $master"
    }
}

# reports
estimate_parasitics -placement
report_stage 4_1_cts
report_register_latency $::env(REPORTS)/4_1_cts_latency.txt

write_db $::env(RESULTS)/4_1_cts.odb
