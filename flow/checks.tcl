# Checks that stop a stage

source $::env(PNR_HOOKS)

proc check_constrained {} {
    with_output_to_variable report { check_setup -verbose }
    # Messages of the first timing update land here too, and the log has them already
    set findings [join [lsearch -all -inline -not -regexp [split $report \n] {^\[(INFO|WARNING) }] \n]
    if {[string trim $findings] ne ""} {
        error "timing setup is incomplete:\n$findings"
    }
}

proc check_supplies {} {
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend missing [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] supply pins are unconnected: [lrange $missing 0 9]"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed in place"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
}
