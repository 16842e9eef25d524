source flow/checks.tcl
source flow/load.tcl
read_db $::env(RESULTS)/3_1_global_place.odb

# Orders flops column by column, west to east or, with eastward 0, east to west, going up one
# column and down the next.
proc serpentine {flops eastward} {
    set column_width 3.0
    set columns {}
    foreach flop $flops {
        lassign $flop name x y
        dict lappend columns [expr {int($x / $column_width)}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {!$eastward} {
        set keys [lreverse $keys]
    }
    set order {}
    set upward 1
    foreach key $keys {
        set column [lsort -real -index 2 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        lappend order {*}$column
        set upward [expr {!$upward}]
    }
    return $order
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set count [llength $flops]
set chains $::env(SCAN_CHAINS)
if {$count < 2 * $chains} {
    error "only $count scan flops for $chains chains"
}

# Chain k takes the k-th band of flops from the south. It runs east through the lower half of its
# band and back west through the upper half, so that it starts and ends beside the west scan pins.
set flops [lsort -real -index 2 $flops]
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_net [[$block findBTerm clk] getNet]
for {set k 0} {$k < $chains} {incr k} {
    set band [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat [serpentine [lrange $band 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $band $half end] 0]]

    # Each chain begins and ends at a flop on the plain clock. A partition's timing model leaves a
    # clock gate's delay out of the arcs of a scan port whose flop sits behind one, which put the
    # model 20 ps off flat timing at FF on both scan ports of the first revision C layout.
    set plain [lmap flop $order {
        expr {[[[$block findInst [lindex $flop 0]] findITerm CLK] getNet] eq $clock_net ? $flop : [continue]}
    }]
    if {[llength $plain] < 2} {
        error "chain $k holds fewer than two flops on the plain clock"
    }
    set first [lindex $plain 0]
    set last [lindex $plain end]
    set order [concat [list $first] [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $order $first] $last] \
        [list $last]]

    set chain [expr {$::env(SCAN_FIRST_CHAIN) + $k}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        set inst [$block findInst [lindex $flop 0]]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        # A spare flop's output stays open until its chain takes it
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$inst getName]_chain]
        }
        set previous [$output getNet]
    }

    # The scan output was tied low until now
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    $port connect $previous
    odb::dbNet_destroy $tied
    puts "chain $chain: [llength $order] flops"
}

check_supplies
write_db $::env(RESULTS)/3_2_scan_stitch.odb
