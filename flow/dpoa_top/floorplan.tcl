source flow/checks.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/load.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
check_constrained

# partitions, u_stream0 first
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} {
    error "expected eight partitions, found [llength $partitions]"
}
set master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# die from the column and the two strips
# A partition's pins lie on the M4 and M6 tracks of its own origin, so each partition goes on a
# multiple of 0.192 um, where both track grids repeat. Rows repeat every 0.27 um and the core's
# corner goes on 2.16 um.
set track_step 0.192
set margin $::env(CORE_MARGIN)
set pitch [expr {ceil(($partition_height + $::env(PARTITION_CHANNEL)) / $track_step) * $track_step}]
set column_y [expr {ceil($margin / $track_step) * $track_step}]
set column_height [expr {$column_y - $margin + 7 * $pitch + $partition_height}]
set core_height [expr {ceil($column_height / 2.16) * 2.16}]
set core_width [expr {ceil(($::env(WEST_STRIP) + $partition_width + $::env(EAST_STRIP)) / 0.432) * 0.432}]
puts [format "core %.3f x %.3f um, partitions %.3f x %.3f um at a pitch of %.3f um" \
    $core_width $core_height $partition_width $partition_height $pitch]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# column
# None is flipped east-west, so that tunnel data enters each on its west edge and the stream
# leaves on its east edge.
set column_x [expr {round(($margin + $::env(WEST_STRIP)) / $track_step) * $track_step}]
foreach name $partitions index {0 1 2 3 4 5 6 7} {
    place_macro -macro_name $name -location [list $column_x [expr {$column_y + $index * $pitch}]] \
        -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# unit regions
# The demux is held to the west strip and each link assembler to its half of the east strip, so
# that the slot tables stay beside the partitions' out_req pins and only the configuration write
# crosses the column. Synthesis keeps the units' modules, so a unit's cells are found by its
# instance path. The placer keeps every other cell out of a region, so each strip keeps a lane
# free along both long sides for the cells of nets that leave a unit: port buffers, the clock
# trunk, and buffers towards the partitions' pins.
set row_height 0.27
set site_width 0.054
set lane $::env(UNIT_LANE)
set core_east [expr {$margin + $core_width}]
set core_north [expr {$margin + $core_height}]
set west_from [expr {ceil(($margin + $lane) / $site_width) * $site_width}]
set west_to [expr {floor(($column_x - $::env(MACRO_HALO) - $lane) / $site_width) * $site_width}]
set east_from [expr {ceil(($column_x + $partition_width + $::env(MACRO_HALO) + $lane) / $site_width) * $site_width}]
set east_to [expr {floor(($core_east - $lane) / $site_width) * $site_width}]
set split [expr {$column_y + 4 * $pitch - ($pitch - $partition_height) / 2}]
set split [expr {$margin + round(($split - $margin) / $row_height) * $row_height}]
set strips [dict create \
    west       [list $west_from $margin $west_to $core_north] \
    east-south [list $east_from $margin $east_to $split] \
    east-north [list $east_from $split $east_to $core_north]]

# register stages held at their places
# Each stage's box spans its unit's strip, STAGE_REACH each way from its place along the column
# rounded out to rows, or the reach that STAGE_REACHES gives the stage, and is cut out of the
# unit's region. A place is the middle of the channel above u_streamN (chN), the middle of the
# out_ pins of u_streamN (out:u_streamN), either with an offset in um (ch1+1.62), or the side of
# an earlier stage's box that the box abuts (south:NAME, north:NAME). A box abuts the box that
# STAGE_REACH would give the other stage, which stays the place of the plan where that stage is
# held closer.
proc out_pins_middle {partition} {
    set inst [[ord::get_db_block] findInst $partition]
    if {$inst eq "NULL"} {
        error "no partition $partition"
    }
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![string match out_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $ys]} {
        error "$partition has no out_ pins"
    }
    expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set stages {}
set stage_boxes [dict create]
set reaches [dict create]
if {[info exists ::env(STAGE_REACHES)]} {
    set reaches [dict create {*}$::env(STAGE_REACHES)]
}
proc stage_span {middle reach} {
    upvar margin margin row_height row_height
    list [expr {$margin + floor(($middle - $reach - $margin) / $row_height) * $row_height}] \
        [expr {$margin + ceil(($middle + $reach - $margin) / $row_height) * $row_height}]
}
foreach {name unit place prefix} $::env(STAGE_REGIONS) {
    set strip [dict get $strips [dict get $::env(UNIT_STRIPS) $unit]]
    set reach [expr {[dict exists $reaches $name] ? [dict get $reaches $name] : $::env(STAGE_REACH)}]
    if {[regexp {^(south|north):(\S+)$} $place -> side other]} {
        if {![dict exists $stage_boxes $other]} {
            error "stage $name abuts $other, which no earlier stage names"
        }
        lassign [dict get $stage_boxes $other] other_y0 other_y1
        set height [expr {$other_y1 - $other_y0}]
        if {$side eq "south"} {
            set middle [expr {$other_y0 - $height / 2}]
        } else {
            set middle [expr {$other_y1 + $height / 2}]
        }
    } else {
        if {[regexp {^ch([0-6])([-+][0-9.]+)?$} $place -> below offset]} {
            set middle [expr {$column_y + $below * $pitch + $partition_height + ($pitch - $partition_height) / 2}]
        } elseif {[regexp {^out:(u_stream[0-7])([-+][0-9.]+)?$} $place -> partition offset]} {
            set middle [out_pins_middle $partition]
        } else {
            error "stage $name has no place that the floorplan knows ($place)"
        }
        if {$offset ne ""} {
            set middle [expr {$middle + $offset}]
        }
    }
    # the box at STAGE_REACH, which a later stage may abut, and the stage's own
    dict set stage_boxes $name [stage_span $middle $::env(STAGE_REACH)]
    lassign [stage_span $middle $reach] y0 y1
    if {[string match south:* $place] || [string match north:* $place]} {
        # an abutting box keeps its edge on the other box's row boundary
        lassign [dict get $stage_boxes $other] other_y0 other_y1
        if {$side eq "south"} {
            set y1 $other_y0
            set y0 [expr {$other_y0 - ($other_y1 - $other_y0)}]
        } else {
            set y0 $other_y1
            set y1 [expr {$other_y1 + ($other_y1 - $other_y0)}]
        }
        dict set stage_boxes $name [list $y0 $y1]
    }
    set box [list [lindex $strip 0] $y0 [lindex $strip 2] $y1]
    lappend stages [list $name $unit $prefix $box]
}

# Regions of a strip less the boxes of its stages, as boxes from south to north
proc strip_boxes {strip cuts} {
    lassign $strip x0 y0 x1 y1
    set boxes {}
    foreach cut [lsort -real -index 1 $cuts] {
        if {[lindex $cut 1] > $y0} {
            lappend boxes [list $x0 $y0 $x1 [lindex $cut 1]]
        }
        set y0 [lindex $cut 3]
    }
    if {$y1 > $y0} {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    return $boxes
}

# Cells of one region's group: every cell whose name begins with prefix and that no stage has taken
proc fill_group {group prefix} {
    set members 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[string equal -length [string length $prefix] $prefix $name]} {
            $group addInst $inst
            incr members
        }
    }
    return $members
}

foreach stage $stages {
    lassign $stage name unit prefix box
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    set members [fill_group $group $prefix]
    if {!$members} {
        error "no cell of $prefix"
    }
    puts [format "%s: %d cells at y %.3f to %.3f um" $name $members [lindex $box 1] [lindex $box 3]]
}
foreach {unit strip} $::env(UNIT_STRIPS) {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    set cuts {}
    foreach stage $stages {
        if {[lindex $stage 1] eq $unit} {
            lappend cuts [lindex $stage 3]
        }
    }
    foreach box [strip_boxes [dict get $strips $strip] $cuts] {
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    }
    set group [odb::dbGroup_create $region $unit]
    set members [fill_group $group $unit.]
    if {!$members} {
        error "no cell belongs to $unit"
    }
    puts [format "%s: %d cells in the %s strip, %s um, less %d stages" $unit $members $strip \
        [dict get $strips $strip] [llength $cuts]]
}

# rows and taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# pins
# The router port and clk enter at the middle of the west edge, and each PHY port leaves at the
# middle of its half of the east edge, beside its link assembler. Scan bits 4N to 4N+3 and alarm N
# meet partition N's west pins, so they enter beside its middle, and the top's own chains have
# their pins at the middle of their quarters of the die. Release 1.3 placed the pins so, and
# every later build keeps each pin where that release put it, so that the chip's wiring to the
# block stands.
source flow/pin_plan.tcl
place_planned_pins $::env(PIN_PLAN)

write_db $::env(RESULTS)/2_1_floorplan.odb
