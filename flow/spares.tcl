source flow/checks.tcl
source flow/load.tcl
source flow/$::env(DESIGN)/spare_regions.tcl
source flow/spare_cells.tcl
read_db $::env(RESULTS)/2_3_scan_swap.odb

# Spare cells for a metal-only change, placed in clusters before the timing-driven placement so
# that the placer works round them. A cluster that follows the registers of its unit is placed by
# global placement instead, where they stand. Every input is tied low and every gate output is
# left open.
# A spare flop is clocked from clk, and so by the tree, with its data input tied. The scan
# stitch puts it on the nearest chain like any other scan flop.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions [spare_regions]
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $::env(SPARE_TIE)]

# clusters
# A cluster's place is given as fractions of its region's width and height. A height given as chN
# is the middle of the channel above u_streamN instead, and one given as box:NAME the middle of
# the held box of register stage NAME, where the top's register stages stand.
set total 0
foreach {cluster region place kind registers} $::env(SPARE_CLUSTERS) {
    if {![dict exists $regions $region]} {
        error "no region $region for spare cluster $cluster"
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

    set count [expr {[llength $insts] + [llength $ties]}]
    incr total $count
    if {$place eq "registers"} {
        puts "spare cluster $cluster: $count cells, placed with global placement"
        continue
    }
    lassign [dict get $regions $region] x0 y0 x1 y1
    lassign [split $place ,] fraction_x fraction_y
    set anchor_x [expr {round($x0 + $fraction_x * ($x1 - $x0))}]
    if {[regexp {^ch([0-9])$} $fraction_y -> below]} {
        set anchor_y [channel_middle $below]
    } elseif {[regexp {^box:(\S+)$} $fraction_y -> stage]} {
        if {![dict exists $regions $stage]} {
            error "spare cluster $cluster names no held box $stage"
        }
        lassign [dict get $regions $stage] - stage_y0 - stage_y1
        set anchor_y [expr {($stage_y0 + $stage_y1) / 2}]
    } else {
        set anchor_y [expr {round($y0 + $fraction_y * ($y1 - $y0))}]
    }
    place_cluster [cluster_cells $cluster $kind] $anchor_x $anchor_y [list $x0 $y0 $x1 $y1]
    puts [format "spare cluster %s: %d cells in %s at (%.2f, %.2f) um" $cluster $count $region \
        [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
}
puts "spare cells: $total"

global_connect
check_supplies

write_db $::env(RESULTS)/2_4_spares.odb
