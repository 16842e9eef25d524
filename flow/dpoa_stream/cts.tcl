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
# many stages as an ungated one. The gate stands at its registers' centroid and takes the smallest
# size whose registers see a clock slew of at most CLOCK_GATE_SLEW at SS on estimated wires, timed
# with its clock pin off the tree so that its own load alone sets the slew. A group that the
# largest gate leaves above CLOCK_GATE_SPLIT_SLEW, or that CLOCK_GATE_SPLIT_GROUPS names, is halved
# along its longer side, each half gets a buffer at its centroid, and the smallest gate drives the
# two. The tree builder then feeds each
# gate early by the time behind it, which it balances.
proc group_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    return $pins
}
proc worst_slew {pins} {
    set worst 0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property [lindex $pin 2] slew_max])}]
    }
    return $worst
}
proc centroid {pins} {
    set count [llength $pins]
    list [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / double($count)}] \
        [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / double($count)}]
}

set logic_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $sram_gates [$inst getName]]} continue
    lassign [centroid [group_pins [[$inst findITerm GCLK] getNet]]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    [$inst findITerm CLK] disconnect
    lappend logic_gates $inst
}
detailed_placement

set split 0
foreach inst $logic_gates {
    set name [$inst getName]
    set pins [group_pins [[$inst findITerm GCLK] getNet]]
    foreach size $::env(CLOCK_GATE_SIZES) {
        $inst swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set slew [worst_slew $pins]
        if {$slew <= $::env(CLOCK_GATE_SLEW)} break
    }
    if {$slew > $::env(CLOCK_GATE_SPLIT_SLEW) || $name in $::env(CLOCK_GATE_SPLIT_GROUPS)} {
        set xs [lmap pin $pins { lindex $pin 0 }]
        set ys [lmap pin $pins { lindex $pin 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set pins [lsort -real -index $axis $pins]
        set half [expr {[llength $pins] / 2}]
        foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
            lassign [centroid $part] part_x part_y
            insert_buffer -buffer_cell $::env(CLOCK_GATE_SPLIT_BUFFER) -load_pins [lmap pin $part { lindex $pin 2 }] \
                -location [list [expr {$part_x / $dbu}] [expr {$part_y / $dbu}]] -buffer_name clock_half -net_name clock_half
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $::env(CLOCK_GATE_SIZES) 0]]
        incr split
        puts [format "%s: clock slew %.1f ps at SS with %s, group split in two" $name $slew $size]
    }
    [$inst findITerm CLK] connect $clock_net
}
detailed_placement
# Timing repair would size them again for their enables, which moves their registers off the tree's
# balance.
set logic_gates [lmap inst $logic_gates { $inst getName }]
set_dont_touch [get_cells $logic_gates]
puts "[llength $logic_gates] logic clock gates, [expr {[llength $logic_gates] - $split}] drive their registers directly"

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
set cluster_args {}
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
    set cluster_args [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
}
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -clk_nets [$clock_net getName] {*}$cluster_args

# The tree's first branches, the cells that the entry buffer drives, should stand about the middle
set core [$block getCoreArea]
set firsts [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
set first_x [expr {[tcl::mathop::+ {*}[lmap inst $firsts { lindex [$inst getLocation] 0 }]] / double([llength $firsts])}]
set first_y [expr {[tcl::mathop::+ {*}[lmap inst $firsts { lindex [$inst getLocation] 1 }]] / double([llength $firsts])}]
set off_middle [expr {hypot($first_x - ([$core xMin] + [$core xMax]) / 2.0, $first_y - ([$core yMin] + [$core yMax]) / 2.0) / $dbu}]
puts [format "%d first branches about %.1f %.1f um, %.1f um from the middle of the core" [llength $firsts] \
    [expr {$first_x / $dbu}] [expr {$first_y / $dbu}] $off_middle]
if {$off_middle > 0.25 * [$core dx] / $dbu} {
    error "the tree's first branches stand [format %.1f $off_middle] um from the middle"
}

# register files on the entry net
# Each register file takes its own buffer at the north end of its pair's pin channel, just above
# the row, fed from the entry net beside the root, and its two clock gates stand beside it. The
# branch is joined after the tree is built, because the tree builder would balance it with the
# registers. Inside the channel a buffer dropped 1.5% on VSS, since the channel's short rows reach
# the grid only through their rails.
set sram_buffers {}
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
        lappend sram_buffers [insert_buffer -buffer_cell [lindex $::env(SRAM_CLOCK_BUFFERS) 0] -load_pins $pins -location [list [expr {$x + $side * 1.5}] $y] \
            -buffer_name sram_clock_[$sram getName] -net_name sram_clock_[$sram getName]]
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

# register file advance
# The register files' hold is 55 ps with its derate, and the advance on their clock covers most of
# it at every corner. Each register file's buffer takes the first size of SRAM_CLOCK_BUFFERS, from
# the fastest on, that brings the advance at FF within SRAM_CLOCK_ADVANCE, since an advance beyond
# its band only adds to the registers' insertion.
lassign $::env(SRAM_CLOCK_ADVANCE) least most
foreach size $::env(SRAM_CLOCK_BUFFERS) {
    foreach buffer $sram_buffers {
        [[ord::get_db_block] findInst [get_full_name $buffer]] swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    if {[sram_advance fast] <= $most} break
}
foreach scene {slow fast} {
    puts [format "register file clocks lead their launching registers by %.1f ps at %s, through %s" [sram_advance $scene] $scene $size]
}
if {[sram_advance fast] < $least || [sram_advance fast] > $most} {
    error "the register files' clock leads by [format %.1f [sram_advance fast]] ps at the fast corner, outside $least to $most ps"
}
detailed_placement

# timing repair
# Hold is repaired with the scan enable free, so that the shift paths between scan flops get
# their padding too. The scan enable's own setup paths are set false meanwhile, because hold repair
# also mends setup where it took slack, and at this period it would time the enable's paths into
# the clock gates as if shift ran at speed. The hold buffers that the platform bars are the right
# cells for hold. The tree's nets are kept from repair.
set tree_nets [built_clock_nets]
set_dont_touch $tree_nets
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch $tree_nets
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
