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
dict for {name entry} $sram_gates {
    lassign $entry gate sram
    $gate swapMaster $gate_master
    set iterm [$gate findITerm CLK]
    if {[$iterm getNet] ne $clock_net} {
        error "clock gate $name is not on the clock net"
    }
    $iterm disconnect
}

# logic gates as leaf drivers
# Each logic gate drives its registers without a buffer behind it, so that a gated register sees as
# many stages as an ungated one. The gate stands at its registers' centroid and is sized by their
# count. The tree builder then feeds it a level early by its own delay, which it balances.
set logic_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $sram_gates [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach {most size} $::env(CLOCK_GATE_SIZES) {
        if {[llength $xs] <= $most} break
    }
    $inst swapMaster [[ord::get_db] findMaster $size]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lappend logic_gates [$inst getName]
}
detailed_placement
# Timing repair would size them again for their enables, which moves their registers off the tree's
# balance.
set_dont_touch [get_cells $logic_gates]
puts "[llength $logic_gates] logic clock gates drive their registers directly"

# entry buffer
# The clk pin is at the west edge, 56 um from the root. One buffer beside the pin drives that
# trunk and the register files' branches, so the port's own drive sees a short net.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry_x [expr {[$pin_box xMax] / double($dbu) + 1.0}]
set entry_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set entry [insert_buffer -buffer_cell $::env(CLOCK_ENTRY_BUFFER) -net [get_nets clk] \
    -location [list $entry_x $entry_y] -buffer_name clk_entry -net_name clk_entry]
set clock_net [[$block findInst [get_full_name $entry]] findITerm Y]
set clock_net [$clock_net getNet]
detailed_placement

# register tree
# Only the entry net is listed, so the nets behind the logic gates keep their single driver.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -clk_nets [$clock_net getName]

# The root buffer is the one cell that the entry buffer drives, and should stand near the middle
set root [lindex [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
set core [$block getCoreArea]
lassign [$root getLocation] root_x root_y
set off_middle [expr {hypot($root_x - ([$core xMin] + [$core xMax]) / 2.0, $root_y - ([$core yMin] + [$core yMax]) / 2.0) / $dbu}]
puts [format "root %s at %.1f %.1f um, %.1f um from the middle of the core" [$root getName] \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] $off_middle]
if {$off_middle > 0.25 * [$core dx] / $dbu} {
    error "the root of the tree stands [format %.1f $off_middle] um from the middle"
}

# register files on the entry net
# Each register file takes its own buffer at the north end of its pair's pin channel, just above
# the row, fed from the entry net beside the root, and its two clock gates stand beside it. The
# branch is joined after the tree is built, because the tree builder would balance it with the
# registers. Inside the channel a buffer dropped 1.5% on VSS, since the channel's short rows reach
# the grid only through their rails.
foreach {west east} $srams {
    set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $dbu}]
    set y [expr {([[$west getBBox] yMax] / double($dbu)) + $::env(MACRO_HALO) + 0.27}]
    foreach sram [list $west $east] side {-1 1} {
        set pins {}
        dict for {name entry} $sram_gates {
            lassign $entry gate gated
            if {$gated ne $sram} continue
            [$gate findITerm CLK] connect $clock_net
            lappend pins [get_pins $name/CLK]
            $gate setLocation [expr {round(($x + $side * 1.5) * $dbu)}] [expr {round(($y + 0.54) * $dbu)}]
        }
        insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $pins -location [list [expr {$x + $side * 1.5}] $y] \
            -buffer_name sram_clock_[$sram getName] -net_name sram_clock_[$sram getName]
    }
}
detailed_placement

# port budgets against the built tree
# The wires are estimated first, so that the budgets count from the register nearest the mean
# clock arrival on them.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_register_latency $::env(REPORTS)/4_1_cts_latency_tree.txt

# The register files' hold is 55 ps with its derate, and the advance on their clock covers most of
# it at every corner, so we stop here if the tree has lost it.
foreach scene {slow fast} {
    set advance [sram_advance $scene]
    puts [format "register file clocks lead their launching registers by %.1f ps at %s" $advance $scene]
}
lassign $::env(SRAM_CLOCK_ADVANCE) least most
if {[sram_advance fast] < $least || [sram_advance fast] > $most} {
    error "the register files' clock leads by [format %.1f [sram_advance fast]] ps at the fast corner, outside $least to $most ps"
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
