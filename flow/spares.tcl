source flow/checks.tcl
source flow/load.tcl
source flow/$::env(DESIGN)/spare_regions.tcl
read_db $::env(RESULTS)/2_3_scan_swap.odb

# Spare cells for a metal-only change, placed in clusters before the timing-driven placement so
# that the placer works round them. Every input is tied low and every gate output is left open.
# A spare flop is clocked from clk, and so by the tree, with its data input tied. The scan
# stitch puts it on the nearest chain like any other scan flop.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions [spare_regions]
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $::env(SPARE_TIE)]

# Free stretches of one row between x0 and x1, after every placed cell and macro keep-out on it
proc free_spans {row x0 x1} {
    set block [ord::get_db_block]
    set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
    set row_box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        if {[$box yMax] + $margin <= [$row_box yMin] || [$box yMin] - $margin >= [$row_box yMax]} continue
        if {[$box xMax] + $margin <= $x0 || [$box xMin] - $margin >= $x1} continue
        lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
    set spans {}
    set x $x0
    foreach interval [lsort -integer -index 0 $taken] {
        lassign $interval from to
        if {$from > $x} {
            lappend spans [list $x $from]
        }
        set x [expr {max($x, $to)}]
    }
    if {$x < $x1} {
        lappend spans [list $x $x1]
    }
    return $spans
}

# Packs the cells into rows of at most SPARE_ROW_WIDTH, centred on the anchor and filling the
# rows nearest it first, inside the region's box
proc place_cluster {insts anchor_x anchor_y box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    set width [expr {round($::env(SPARE_ROW_WIDTH) * $dbu)}]
    set from [expr {max($x0, $anchor_x - $width / 2)}]
    set to [expr {min($x1, $from + $width)}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
        lappend rows [list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $anchor_y)}] $row]
    }
    set pending $insts
    foreach item [lsort -integer -index 0 $rows] {
        set row [lindex $item 1]
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        foreach span [free_spans $row $from $to] {
            lassign $span x end
            set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
            while {[llength $pending]} {
                set inst [lindex $pending 0]
                set cell_width [[$inst getMaster] getWidth]
                if {$x + $cell_width > $end} break
                $inst setOrient [$row getOrient]
                $inst setLocation $x [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                set x [expr {$x + $cell_width}]
                set pending [lrange $pending 1 end]
            }
        }
        if {![llength $pending]} {
            return
        }
    }
    error "[llength $pending] spare cells find no room near ([expr {$anchor_x / double($dbu)}], [expr {$anchor_y / double($dbu)}])"
}

# clusters
# A cluster's place is given as fractions of its region's width and height. A height given as chN
# is the middle of the channel above u_streamN instead, where the top's register stages stand.
set total 0
foreach {cluster region fraction_x fraction_y kind} $::env(SPARE_CLUSTERS) {
    if {![dict exists $regions $region]} {
        error "no region $region for spare cluster $cluster"
    }
    lassign [dict get $regions $region] x0 y0 x1 y1
    set anchor_x [expr {round($x0 + $fraction_x * ($x1 - $x0))}]
    if {[regexp {^ch([0-9])$} $fraction_y -> below]} {
        set anchor_y [channel_middle $below]
    } else {
        set anchor_y [expr {round($y0 + $fraction_y * ($y1 - $y0))}]
    }
    set cells [dict create {*}$::env(SPARE_SET_$kind)]
    set tie_count [dict get $cells tie]
    dict unset cells tie

    # tie cells and their nets
    set lows {}
    set ties {}
    for {set k 0} {$k < $tie_count} {incr k} {
        set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie$k]
        lappend ties $tie
        set low [odb::dbNet_create $block spare_${cluster}_low$k]
        [$tie findITerm L] connect $low
        lappend lows $low
    }

    # gates and flops, each input on the next tie net in turn
    set insts {}
    set next_low 0
    dict for {function count} $cells {
        set master [$db findMaster ${function}_ASAP7_75t_$::env(SPARE_VT)]
        if {$master eq "NULL"} {
            error "no cell ${function}_ASAP7_75t_$::env(SPARE_VT)"
        }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_[string tolower $function]_$k]
            set flop [string match SDFH* $function]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$flop && $pin eq "CLK"} {
                    $iterm connect $clock
                } elseif {$flop && $pin eq "SE"} {
                    $iterm connect $scan_enable
                } elseif {$flop && $pin eq "SI"} {
                    continue
                } else {
                    $iterm connect [lindex $lows [expr {$next_low % [llength $lows]}]]
                    incr next_low
                }
            }
            # A spare flop stays free for the tree builder, which will not take a sink that is
            # marked untouchable. Its placement is fixed all the same.
            if {!$flop} {
                $inst setDoNotTouch 1
            }
            lappend insts $inst
        }
    }

    foreach tie $ties low $lows {
        $tie setDoNotTouch 1
        $low setDoNotTouch 1
    }

    place_cluster [concat [lrange $ties 0 0] $insts [lrange $ties 1 end]] $anchor_x $anchor_y [list $x0 $y0 $x1 $y1]
    set count [expr {[llength $insts] + [llength $ties]}]
    incr total $count
    puts [format "spare cluster %s: %d cells in %s at (%.2f, %.2f) um" $cluster $count $region \
        [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
}
puts "spare cells: $total"

global_connect
check_supplies

write_db $::env(RESULTS)/2_4_spares.odb
