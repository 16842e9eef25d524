# Metal-only ECO on a routed level. The cells and their places are those of the frozen layout, and
# only the nets that the mapping changes are routed again, between the held wiring of every other
# net. The level is read from its DEF, since the held nets are made special here and the router
# then treats their wires as fixed shapes.
source flow/checks.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)

set block [ord::get_db_block]

# mapping rows: cell pin net
set rows {}
set file [open $::env(ECO_MAP)]
foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[llength $line] != 3} {
        error "mapping line not understood: $line"
    }
    lappend rows $line
}
close $file

proc find_iterm {cell pin} {
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
        error "no cell $cell in the frozen layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "cell $cell has no pin $pin"
    }
    return $iterm
}

# Every net named as CELL/PIN is taken before any pin moves
set targets {}
foreach row $rows {
    lassign $row cell pin name
    find_iterm $cell $pin
    if {[regexp {^(.+)/([^/]+)$} $name -> ref_cell ref_pin]} {
        set net [[find_iterm $ref_cell $ref_pin] getNet]
        if {$net eq "NULL"} {
            error "pin $name has no net"
        }
        dict set targets $name $net
    }
}

# new connections
set changed {}
set new_nets {}
foreach row $rows {
    lassign $row cell pin name
    set iterm [find_iterm $cell $pin]
    if {[dict exists $targets $name]} {
        set net [dict get $targets $name]
    } else {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            lappend new_nets $name
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] 1
}

# Each changed net keeps one driver, and all but a tie keep a load
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    set loads 0
    set driver_cell ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
            set driver_cell [[$iterm getInst] getMaster]
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        error "net $name has $drivers drivers after the change"
    }
    if {$loads == 0 && ![string match TIE* [$driver_cell getName]]} {
        error "net $name drives nothing after the change"
    }
}

# The changed nets lose their wiring, and are routed below
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set names [lsort [dict keys $changed]]
puts "changed nets: [llength $names], new: [llength $new_nets]"
set file [open $::env(ECO_NETS) w]
puts $file [join $names \n]
close $file

write_def $::env(ECO_EDIT_DEF)

# Held nets
# Every other routed net becomes special, with each segment and via of its wire as a special
# shape, so that the router keeps it exactly as it is and spaces the new wires from it.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held"

# route the changed nets on the layers that the change may use
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -verbose
lassign [split $::env(ECO_ROUTING_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(REPORTS)/6_1_eco_drc.rpt -droute_end_iter 64 -verbose 1

set markers [router_markers $::env(REPORTS)/6_1_eco_drc.rpt]
if {$markers > 0} {
    error "$markers router markers remain after the ECO's routing"
}
write_def $::env(ECO_ROUTE_DEF)
