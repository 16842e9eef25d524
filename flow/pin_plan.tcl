# Places each signal pin from a pin plan: one line a pin with its name, layer and rectangle in
# thousandths of a micron, as scripts/pins_from_lef.tcl writes it from a released abstract
proc place_planned_pins {plan_file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
    set plan [open $plan_file]
    foreach line [split [read $plan] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lassign $line name layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$plan_file names $name, which is not a port"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]
        $bpin setPlacementStatus PLACED
    }
    close $plan
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "port [$bterm getName] has no place in $plan_file"
        }
    }
}
